# Timing ECO on the routed database: extracted parasitics at SS and FF, repair in the
# round's mode, then incremental global routing and a detailed route of the touched
# nets only. Rounds 1 and 3 repair functional mode (slew, setup and hold) and rounds 2
# and 4 shift mode (hold only, since its slew buffers once broke functional setup).
# Round 4 mends what the detailed route of round 2 took back: on a net that round 2
# stripped, the new route can be shorter than the old one whose delay the repair
# counted on (grade 1100 in run r12: a port path at +10.0 ps before the route read
# -7.1 ps at FF after it). After routing, both modes are timed. With nothing to
# repair, the input database is written on unchanged.
set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/strip_nets.tcl

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch $eco_round {
    1 { lassign {route eco func} eco_input eco_name eco_mode }
    2 { lassign {eco eco2 shift} eco_input eco_name eco_mode }
    3 { lassign {eco2 eco3 func} eco_input eco_name eco_mode }
    4 { lassign {eco3 eco4 shift} eco_input eco_name eco_mode }
    default { error "eco: no round $eco_round" }
}

# Shift mode repairs hold only and loads FF alone, so that the port budgets count from
# the register that sign-off picks at that corner as nearest the clock's mean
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
set eco_scenes [expr {$eco_mode eq "func" ? {ss ff} : {ff}}]
foreach scene $eco_scenes {
    define_scene $scene -liberty [expr {$scene eq "ss" ? $slow_libs : $fast_libs}]
}
source $flow_dir/timing.tcl

# Margins in ps above sign-off's zero, since sign-off extracts at its own RC
# corners and this stage at the single typical one
set setup_margin 5
set hold_margin 10
set slew_margin 15

# Extraction runs in a session of its own, and its SPEF is read for every scene
proc extract_both {odb} {
    global build_dir
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $build_dir/$::eco_name.spef
    exec [info nameofexecutable] -no_init -no_splash -exit $::flow_dir/extract.tcl \
        >@ stdout 2>@ stderr
    foreach scene $::eco_scenes {
        read_spef -corner $scene $build_dir/$::eco_name.spef
    }
}

# Parasitics before constraints, since the port budgets count from the register
# nearest the mean clock arrival, which the wires decide
extract_both $build_dir/$eco_input.odb
set ::clock_tree_built 1
set eco_sdc constraints/$eco_mode.sdc
# Round 2 repairs the ports with their earliest input arrival 15 ps earlier than the
# constraints give, for the register that sign-off picks as nearest the clock's mean.
# Round 4 times the constraints as given, so that it repairs only what the route of
# round 2 took back below the hold margin and leaves the ports that round 2 closed.
if {$eco_mode eq "shift"} {
    set port_hold_margin [expr {$eco_round == 2 ? 15 : 0}]
    set eco_sdc [free_scan_enable_sdc $eco_sdc $build_dir/${eco_name}_shift.sdc $port_hold_margin]
}
read_constraints $eco_sdc
set_propagated_clock [all_clocks]

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "$eco_name: before repair, $eco_mode mode, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set report [open $report_dir/$eco_name.txt w]
puts $report [format "before: $eco_mode mode with scan_en free, setup %.1f ps, hold %.1f ps (extracted, SS and FF)" \
    $setup_before $hold_before]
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
set open_ports [expr {$eco_mode eq "func" ? [unbuffered_ports] : {}}]
puts "$eco_name: [llength $open_ports] ports without a buffer of their own"
set report [open $report_dir/$eco_name.txt a]
puts $report "ports without a buffer of their own: [llength $open_ports]"
close $report

set setup_open [expr {$eco_mode eq "func" && $setup_before < $setup_margin}]
set drv_open 0
if {$eco_mode eq "func"} {
    set checks [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; sta::redirect_string_end]
    set drv_open [regexp {VIOLATED} $checks]
}
puts "$eco_name: slew or capacitance violations: $drv_open"
if {[llength $open_ports] == 0 && !$setup_open && !$drv_open && $hold_before >= $hold_margin} {
    puts "$eco_name: nothing to repair"
    file copy -force $build_dir/$eco_input.odb $build_dir/$eco_name.odb
    set report [open $report_dir/$eco_name.txt a]
    puts $report "nothing to repair, $eco_input.odb written on as $eco_name.odb"
    close $report
    exit 0
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set stripped [strip_failing_nets [expr {$eco_mode eq "func" ? $setup_margin : ""}] $hold_margin]
puts "$eco_name: [dict size $stripped] nets on failing paths stripped of their wires"
global_route -start_incremental

# A buffer at each open port, beside its pin; it drives every load the port had
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach bterm $open_ports {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # An input with many loads gets a stronger buffer, since repair_design here sees
    # no wire on the new net
    set loads [llength [[$bterm getNet] getITerms]]
    set port_buffer_cell [expr {[$bterm getIoType] eq "INPUT" && $loads > 4 ? "BUFx6f_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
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
if {$eco_mode eq "func"} {
    repair_design -slew_margin $slew_margin -max_utilization 85
    swap_to_slvt [expr {max($vt_swap_margin_ps, $setup_margin)}] $vt_swap_share 3 ss
    repair_timing -setup -setup_margin $setup_margin -max_utilization 85
}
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

write_db $build_dir/${eco_name}_guided.odb
route_eco $build_dir/${eco_name}_guided.odb $build_dir/$eco_name.odb $report_dir/$eco_name

# Both modes on the routed round
set ::env(EXTRACT_ODB) $build_dir/$eco_name.odb
set ::env(EXTRACT_SPEF) $build_dir/$eco_name.spef
exec [info nameofexecutable] -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
set report [open $report_dir/$eco_name.txt a]
puts $report "after: [dict size $touched] nets rerouted, [dict size $stripped] stripped before repair"
close $report
foreach mode {func shift} {
    set ::env(ECO_ODB) $build_dir/$eco_name.odb
    set ::env(ECO_SPEF) $build_dir/$eco_name.spef
    set ::env(ECO_MODE) $mode
    set ::env(ECO_REPORT) $report_dir/$eco_name.txt
    exec [info nameofexecutable] -no_init -no_splash -exit $flow_dir/eco_time.tcl >@ stdout 2>@ stderr
}
