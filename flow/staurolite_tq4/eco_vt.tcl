# Derivative only: threshold-voltage ECO on the routed database after the four ECO rounds.
# Each LVT or RVT cell on the worst path to an endpoint below the margin takes its SLVT
# twin of the same footprint and pins, so no wire changes. The rounds' setup repair
# times new nets with no estimated parasitics and can leave the derivative's longest
# paths (the horizontal select into the secondary lanes) a few ps short; this step times
# them with round 4's extracted parasitics. It fails if setup is still negative, and the
# final stage extracts again.
set flow_dir [file dirname [info script]]/..
source $flow_dir/common.tcl

set vt_margin_ps 10

# Here RVT cells on the paths take their SLVT twin too (repair buffers such as
# load_slew* are RVT); clock-network cells still keep theirs (flow/vt_swap.tcl)
proc slvt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master_name -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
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
read_db $build_dir/eco4.odb
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source $flow_dir/timing.tcl
foreach scene {ss ff} {
    read_spef -corner $scene $build_dir/eco4.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

set report [open $report_dir/eco_vt.txt w]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco_vt: before, func mode, setup %.1f ps, hold %.1f ps (worst of SS and FF)" $setup_before $hold_before]
puts $report [format "before: func mode, setup %.1f ps, hold %.1f ps, worst of SS and FF (round 4 parasitics)" \
    $setup_before $hold_before]
set swapped 0
if {$setup_before < $vt_margin_ps} {
    set swapped [swap_to_slvt $vt_margin_ps $vt_swap_share 3 ss]
}
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "eco_vt: %d cells to SLVT; after, setup %.1f ps, hold %.1f ps (worst of SS and FF)" \
    $swapped $setup_after $hold_after]
puts $report [format "after: %d cells to SLVT, setup %.1f ps, hold %.1f ps (worst of SS and FF)" \
    $swapped $setup_after $hold_after]
close $report
if {$setup_after < 0} {
    error "eco_vt: setup still $setup_after ps at SS after the swap"
}
write_db $build_dir/eco5.odb
