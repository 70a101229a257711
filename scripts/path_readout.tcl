# Slack and clock skew of the named paths of the four-lane derivative
#
#   READOUT_DB=build/staurolite_tq4/1000/flow/global_route.odb READOUT_REPORT=FILE \
#   FLOW_BUILD=build/staurolite_tq4/1000/flow openroad -no_init -no_splash -exit scripts/path_readout.tcl
#
# Parasitics come from READOUT_SPEF where it is set, else from the database's global-route
# guides. Every path below must exist: one that matches nothing stops the run.

source [file dirname [info script]]/../flow/common.tcl
set slow_libs $macro_libs
set fast_libs $macro_libs
foreach flavour $place_flavours {
    lappend slow_libs {*}[stdcell_libs $flavour SS]
    foreach lib [stdcell_libs $flavour FF] {
        read_liberty $lib
        lappend fast_libs $lib
    }
}
read_db $::env(READOUT_DB)
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source [file dirname [info script]]/../flow/timing.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(READOUT_SPEF)]} {
    foreach scene {ss ff} {
        read_spef -corner $scene $::env(READOUT_SPEF)
    }
    set source "SPEF $::env(READOUT_SPEF)"
} else {
    set guides 0
    foreach net [[ord::get_db_block] getNets] {
        incr guides [llength [$net getGuides]]
    }
    if {$guides == 0} {
        error "path readout: $::env(READOUT_DB) has no global-route guides"
    }
    estimate_parasitics -global_routing
    set source "global-route guides"
}

set lines [list "Named paths of $::env(READOUT_DB), $source; setup at SS, slack and skew in ps" ""]
lappend lines [format "%-44s %8s %7s  %s" path slack skew "start -> end"]

# Worst path between two pin sets, with the skew that the capture clock gives it
proc readout {label from to {side max} {scene ss}} {
    global lines
    set args [list -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend args -from $from
    }
    if {$to ne ""} {
        lappend args -to $to
    }
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} {
        error "path readout: no path for $label"
    }

    # One end comes back for each path group: take the worst
    set end [lindex $ends 0]
    foreach other $ends {
        if {[$other slack] < [$end slack]} {
            set end $other
        }
    }
    set start [get_property $end startpoint]
    set finish [get_full_name [get_property $end endpoint]]
    set skew [expr {[get_property $start is_port] ? "port" : [format "%.1f" [expr {[$end clk_skew] * 1e12}]]}]
    lappend lines [format "%-44s %8.1f %7s  %s -> %s" $label [expr {[$end slack] * 1e12}] \
        $skew [get_full_name $start] $finish]
}

proc cells {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
        error "path readout: no cell matches $pattern"
    }
    return $found
}

proc pins_of {pattern pin} {
    set found [get_pins -quiet $pattern/$pin]
    if {[llength $found] == 0} {
        error "path readout: no pin matches $pattern/$pin"
    }
    return $found
}

# Overall
readout "worst setup" "" ""
readout "worst hold at FF" "" "" min ff

# Quantizer scale digits into each lane's slots, and lambda into the estimator
lappend lines ""
for {set lane 0} {$lane < 4} {incr lane} {
    readout "qscale into quantizer lane $lane" "" [pins_of "u_quant.quant_lanes?$lane?.u_lane.qscale_slot*" D]
    readout "dqscale into quantizer lane $lane" "" [pins_of "u_quant.quant_lanes?$lane?.u_lane.dqscale_slot*" D]
}
readout "lambda into its slots" "" [pins_of "u_rd_est.lambda_slot*" D]
readout "lambda slots into the cost" [cells "u_rd_est.lambda_slot*"] ""
for {set lane 0} {$lane < 4} {incr lane} {
    readout "levels into estimator lane $lane" "" [pins_of "u_rd_est.bin_e1?$lane?*" D]
}

# Horizontal select of the secondary transform into each lane
lappend lines ""
for {set lane 0} {$lane < 4} {incr lane} {
    readout "horizontal select into secondary lane $lane" [cells "u_sec_xform.horizontal\$*"] \
        [cells "u_sec_xform.secondary_lanes?$lane?.*"]
}

# lvl_ready into every stall register, and each stall register into its clock gate and SRAMs
lappend lines ""
set gate_enables [pins_of "*u_icg" ENA]
set sram_pins [get_pins -quiet {*.u_macro/ce_in *.u_macro/we_in *.u_macro/ren_in *.u_macro/wen_in}]
foreach group {res row col sec quant est cmp out} {
    set register [cells "u_tq_ctrl.stall_$group\$*"]
    readout "lvl_ready into stall_$group" [get_ports lvl_ready] $register
    readout "stall_$group into its logic" $register ""
    if {[catch {readout "stall_$group into a clock-gate enable" $register $gate_enables}]} {
        lappend lines [format "%-44s %8s" "stall_$group into a clock-gate enable" "no path"]
    }
    if {[catch {readout "stall_$group into an SRAM enable" $register $sram_pins}]} {
        lappend lines [format "%-44s %8s" "stall_$group into an SRAM enable" "no path"]
    }
}

# Each SRAM: setup at SS and hold at FF and SS into its input pins and out of its clock
# pin, to see what its clock's offset from the registers costs
lappend lines "" [format "%-44s %8s %7s  %s" "SRAM paths (setup SS; hold FF, SS)" slack skew "start -> end"]
foreach macro [cells "*.u_macro"] {
    set name [get_full_name $macro]
    set clocks [get_pins -quiet [list $name/clk $name/rclk $name/wclk]]
    if {[llength $clocks] == 0} {
        error "path readout: $name has no clock pin"
    }
    set clock_names [lmap pin $clocks {get_full_name $pin}]
    set inputs {}
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ni $clock_names} {
            lappend inputs $pin
        }
    }
    set short [string map {.u_macro ""} $name]
    readout "into $short, setup SS" "" $inputs
    readout "into $short, hold FF" "" $inputs min ff
    readout "into $short, hold SS" "" $inputs min ss
    readout "out of $short, setup SS" $clocks ""
    readout "out of $short, hold FF" $clocks "" min ff
}

set report [open $::env(READOUT_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
