yosys -import
source [file dirname [info script]]/platform.tcl

# Synthesis maps to LVT at the slow corner, and the clock gate view is RVT
set synth_flavour L
set synth_corner SS
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
# ABC maps to the speed grade's clk period (flow/grades/GRADE.tcl, through the Makefile)
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is integer -strict $::env(CLK_PERIOD_PS)]} {
    error "synth: CLK_PERIOD_PS is not set; run synthesis through make"
}
set abc_period_ps $::env(CLK_PERIOD_PS)

set out_dir $::env(SYNTH_OUT)
set file_list [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"]
set cell_libs [stdcell_libs $synth_flavour $synth_corner]
set gate_libs [concat $cell_libs [stdcell_libs R $synth_corner]]

# Cell and macro views
foreach lib [concat $gate_libs $macro_libs] {
    read_liberty -lib $lib
}

# Our clock gate view replaces the RTL latch model, as the Liberty views replace the SRAM models
read_verilog [file dirname [info script]]/clock_gate_map.v
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions --blackboxed-module clock_gate]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}

# RTL
read_slang {*}$slang_args {*}$file_list
setattr -unset init
hierarchy -check -top $design_top
yosys proc

# The header slots written as arrays are mapped to flip-flops before synth, one per RTL
# bit. synth's memory pass drops the bits that are only ever loaded with zero and
# renumbers the rest, and lambda_slot[0][17] then held RTL bit 18.
memory_collect
memory_map

# Registers marked keep (stall copies, per-lane header copies) must not be merged
setattr -set keep 1 a:keep %ci1 t:*dff* %i

# Each unit below the top is flattened and mapped whole, and keeps its boundary
# until it has been counted
foreach unit [split [string trim [tee -q -s result.string select -list-mod $design_top/c:* %M]] "\n"] {
    setattr -mod -set keep_hierarchy 1 $unit
}

# The recoders of the header scales keep their boundary until mapping. The top digit of
# an unsigned 16-bit scale is never two or negative, and once synth could see that, it
# removed those slot bits and simplified the multipliers behind them. The RTL proof starts
# from any register state, so it found no partner for the simplified cost and
# reconstruction bits.
foreach recoder {u_rd_est.u_lambda_recoder u_quant.u_qscale_recoder u_quant.u_dqscale_recoder} {
    set module booth_recoder\$$design_top.$recoder
    select -assert-mod-count 1 $module
    setattr -mod -set keep_hierarchy 1 $module
}

# -nordff keeps the coefficient tables' index registers where the RTL has them.
# Folded into the inferred ROMs, they came back as registers on the table outputs,
# named after compressor-tree nets, and the netlist could not be paired with the RTL.
synth -top $design_top -flatten -booth -noabc -nordff
techmap -map $platform_dir/yoSys/cells_latch_$synth_flavour.v

# Flip-flops take the name of the register bit they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# Mapping
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
dfflibmap -liberty [lindex $cell_libs end] {*}$dont_use_args
opt
setundef -zero

set constraint [open $out_dir/abc.constr w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_$synth_flavour"
puts $constraint "set_load 3.9"
close $constraint
abc -script [file dirname [info script]]/abc.script {*}$liberty_args {*}$dont_use_args \
    -constr $out_dir/abc.constr -D $abc_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# Area by unit, from the hierarchy before it is flattened
set stat_args {}
foreach lib [concat $gate_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/stat_by_module.txt stat -top $design_top {*}$stat_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$stat_args

# Cell count by unit, from the instance names that flattening left
set units [dict create]
foreach path [split [string trim [tee -q -s result.string select -list $design_top/c:*]] "\n"] {
    set name [string range $path [expr {[string length $design_top] + 1}] end]
    regsub {^\$flatten\\} $name {} name
    set unit top
    if {[regexp {^(u_[^.]+)\.} $name -> instance]} {
        set unit $instance
    }
    dict incr units $unit
}
set report [open $out_dir/cells_by_unit.txt w]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d" $unit [dict get $units $unit]]
    incr total [dict get $units $unit]
}
puts $report [format "%-24s %8d" total $total]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
