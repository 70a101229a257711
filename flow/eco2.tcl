# Second ECO round: slew, and the hold checks that only shift mode makes. Its repair
# can slow functional paths, so round 3 (flow/eco.tcl with ECO_ROUND=3) times
# functional mode again after it.
set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/strip_nets.tcl

set slow_libs $macro_libs
set fast_libs $macro_libs
foreach flavour $place_flavours {
    lappend slow_libs {*}[stdcell_libs $flavour SS]
    foreach lib [stdcell_libs $flavour FF] {
        read_liberty $lib
        lappend fast_libs $lib
    }
}
read_db $build_dir/eco.odb
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source $flow_dir/timing.tcl
set ::clock_tree_built 1

set hold_margin 10
set slew_margin 15

# Extracted parasitics of the first round's database
set ::env(EXTRACT_ODB) $build_dir/eco.odb
set ::env(EXTRACT_SPEF) $build_dir/eco2_start.spef
exec [info nameofexecutable] -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
foreach scene {ss ff} {
    read_spef -corner $scene $build_dir/eco2_start.spef
}

# Shift-mode constraints. Functional mode leaves out hold on the register access
# fields, which the tester drives in shift mode.
# scan_en is left free, as sign-off also checks the flip-flops' D pins in this mode,
# and hold between registers of one clock is then the same as in functional mode.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set report [open $report_dir/eco2.txt w]
puts $report [format "before: shift-mode setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

remove_fillers
set stripped [strip_failing_nets "" $hold_margin]
puts $report "nets on failing hold paths stripped of their wires: [dict size $stripped]"
global_route -start_incremental

# Slew, with margin for the typical corner that this session does not load
repair_design -slew_margin $slew_margin -max_utilization 85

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
puts "eco2: [dict size $touched] nets rerouted"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt

set_thread_count 8
detailed_route -output_drc $report_dir/eco2_drc.rpt -verbose 1
set_thread_count $stage_threads
set markers 0
if {[file exists $report_dir/eco2_drc.rpt]} {
    set drc [open $report_dir/eco2_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
filler_placement [concat {*}[lmap flavour $place_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement
write_db $build_dir/eco2.odb

# Shift-mode figures on the new extraction; final.tcl times functional mode
set ::env(EXTRACT_ODB) $build_dir/eco2.odb
set ::env(EXTRACT_SPEF) $build_dir/eco2.spef
exec [info nameofexecutable] -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
foreach scene {ss ff} {
    read_spef -corner $scene $build_dir/eco2.spef
}
puts $report [format "after: shift-mode setup %.1f ps, hold %.1f ps, %d nets rerouted, %d router violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [dict size $touched] $markers]
close $report
if {$markers > 0} {
    error "eco2: $markers router violations, see $report_dir/eco2_drc.rpt"
}
