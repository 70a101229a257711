# Global routing, timing repair on its parasitics, and the checkpoint for detailed routing
source [file dirname [info script]]/common.tcl

# Both corners, as in the clock tree stage
set slow_libs $macro_libs
set fast_libs $macro_libs
foreach flavour $place_flavours {
    lappend slow_libs {*}[stdcell_libs $flavour SS]
    foreach lib [stdcell_libs $flavour FF] {
        read_liberty $lib
        lappend fast_libs $lib
    }
}
read_db $build_dir/cts.odb
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source [file dirname [info script]]/timing.tcl
set route_sdc constraints/func.sdc
set ::clock_tree_built 1
read_constraints $route_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Global route. M8 and M9 stay out of the layer range, and congestion stops the run.
set_thread_count $place_threads
# M2 and M3 keep more room free, since the detailed router otherwise starts with most of its markers there.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Timing repair on global-route parasitics
global_route -start_incremental
repair_design
swap_to_slvt $vt_swap_margin_ps $vt_swap_share 3 ss
repair_timing -setup -repair_tns 100 -max_utilization 80
# Hold margin as in the ECO rounds, 10 ps over the uncertainty
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
write_timing_report global_route
foreach scene {ss ff} {
    set heading [open $report_dir/global_route.timing.txt a]
    puts $heading "\nScene $scene"
    close $heading
    report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format end >> $report_dir/global_route.timing.txt
}
set clock_report_file $report_dir/global_route.clock.txt
source [file dirname [info script]]/../scripts/clock_report.tcl

# Antennas. The ASAP7 technology LEF has no antenna rules and the kit no diode
# cell, so the check is all that can be done here.
set antenna_violations [check_antennas -report_file $report_dir/antennas.txt]
if {$antenna_violations > 0} {
    error "route: $antenna_violations antenna violations and no diode to repair them"
}

# Checkpoint: detailed routing (flow/route.tcl) starts from here
write_db $build_dir/global_route.odb

