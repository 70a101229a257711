# Timing ECO on the routed database: extracted parasitics at SS and FF, setup and
# hold repair, then incremental global and detailed routing of the touched nets only.
# With nothing to repair, the routed database is written on unchanged. Round 1 starts
# from the routed database, and round 3 repeats the functional repair after the
# shift-mode round 2 (ECO_ROUND=3).
set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/strip_nets.tcl

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set eco_input route
    set eco_name eco
} else {
    set eco_input eco2
    set eco_name eco3
}

set slow_libs $macro_libs
set fast_libs $macro_libs
foreach flavour $place_flavours {
    lappend slow_libs {*}[stdcell_libs $flavour SS]
    foreach lib [stdcell_libs $flavour FF] {
        read_liberty $lib
        lappend fast_libs $lib
    }
}
read_db $build_dir/$eco_input.odb
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source $flow_dir/timing.tcl
set eco_sdc constraints/func.sdc
set ::clock_tree_built 1
read_constraints $eco_sdc
set_propagated_clock [all_clocks]

# Margins in ps above sign-off's zero, since sign-off extracts at its own RC
# corners and this stage at the single typical one
set setup_margin 5
set hold_margin 10
set port_buffer_cell BUFx2_ASAP7_75t_R

# Extraction runs in a session of its own and the SPEF is read for both scenes
proc extract_both {odb} {
    global build_dir
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $build_dir/$::eco_name.spef
    exec [info nameofexecutable] -no_init -no_splash -exit $::flow_dir/extract.tcl \
        >@ stdout 2>@ stderr
    foreach scene {ss ff} {
        read_spef -corner $scene $build_dir/$::eco_name.spef
    }
}

extract_both $build_dir/$eco_input.odb
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "$eco_name: before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set report [open $report_dir/$eco_name.txt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps (extracted, SS and FF)" $setup_before $hold_before]
close $report

# Ports that switch and reach logic without a buffer of their own. The clock
# ports are left to the tree, whose root buffer each drives.
proc unbuffered_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk reg_clk}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend found $bterm
        }
    }
    return $found
}
set open_ports [unbuffered_ports]
puts "$eco_name: [llength $open_ports] ports without a buffer of their own"
set report [open $report_dir/$eco_name.txt a]
puts $report "ports without a buffer of their own: [llength $open_ports]"
close $report

if {[llength $open_ports] == 0 && $setup_before >= $setup_margin && $hold_before >= $hold_margin} {
    puts "$eco_name: nothing to repair"
    file copy -force $build_dir/$eco_input.odb $build_dir/$eco_name.odb
    return
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set stripped [strip_failing_nets $setup_margin $hold_margin]
puts "$eco_name: [dict size $stripped] nets on failing paths stripped of their wires"
global_route -start_incremental

# A buffer at each open port, beside its pin; it drives every load the port had
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach bterm $open_ports {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets -quiet [[$bterm getNet] getName]] -buffer_cell $port_buffer_cell \
        -location [list $x $y] -buffer_name port_buffer_$index -net_name port_net_$index
    # An output port keeps only the buffer: its other loads move to the buffer's input
    if {[$bterm getIoType] eq "OUTPUT"} {
        set port_net [$bterm getNet]
        set buffer NULL
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "$eco_name: no buffer drives port [$bterm getName]"
        }
        set buffer_input [[$buffer findITerm A] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $buffer_input
            }
        }
    }
    incr index
}
set still_open [llength [unbuffered_ports]]
if {$still_open > 0} {
    error "$eco_name: $still_open ports still without a buffer of their own"
}
repair_timing -setup -setup_margin $setup_margin -max_utilization 85
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
detailed_placement
check_placement

# Nets on cells that are new, resized or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$eco_name: [dict size $touched] nets rerouted, [dict size $stripped] stripped"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt

set_thread_count 8
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -verbose 1
set_thread_count $stage_threads
set markers 0
if {[file exists $report_dir/${eco_name}_drc.rpt]} {
    set drc [open $report_dir/${eco_name}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
filler_placement [concat {*}[lmap flavour $place_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement
write_db $build_dir/$eco_name.odb

extract_both $build_dir/$eco_name.odb
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set report [open $report_dir/$eco_name.txt a]
puts $report [format "after: setup %.1f ps, hold %.1f ps, %d nets rerouted, %d router violations" \
    $setup_after $hold_after [dict size $touched] $markers]
close $report
puts [format "$eco_name: after repair, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
if {$markers > 0} {
    error "$eco_name: $markers router violations, see $report_dir/${eco_name}_drc.rpt"
}
