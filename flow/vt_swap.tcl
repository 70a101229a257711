# Threshold-voltage swap on the failing setup paths: each LVT cell on the worst path to an
# endpoint with setup slack below the margin takes its SLVT twin of the same footprint.
# Clock-network cells, flip-flops and clock gates keep their threshold. Defines
# swap_to_slvt; the caller has read the design, parasitics and constraints.

proc slvt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# A cell that drives a clock net (tree buffers, SRAM clock feeds) stays as built
proc clock_network_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [regexp {^(clkbuf|clkload|clkfeed|delaybuf|clk_)} [$inst getName]]
}

# Share of SLVT among standard cells of the block (macros, taps and fillers left out)
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]]} {
            continue
        }
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

# margin_ps: endpoints with setup slack below it have their worst path swapped.
# share_limit: fraction of cells that may be SLVT after the step (the target is 32%).
proc swap_to_slvt {margin_ps share_limit {passes 3} {scene ""}} {
    set scene_args {}
    if {$scene ne ""} {
        set scene_args [list -scenes $scene]
    }
    lassign [slvt_share] slvt cells
    set budget [expr {int($share_limit * $cells) - $slvt}]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin_ps {*}$scene_args]
        set swapped 0
        set seen [dict create]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || [dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL" || [clock_network_inst $db_inst]} {
                    continue
                }
                set master [$db_inst getMaster]
                if {[$master isSequential] || [string match ICG* [$master getName]]} {
                    continue
                }
                set twin [slvt_twin [$master getName]]
                if {$twin eq "" || $budget <= 0} {
                    continue
                }
                replace_cell [get_full_name $inst] [$twin getName]
                incr swapped
                incr budget -1
            }
        }
        incr total $swapped
        puts [format "vt_swap: pass %d, %d endpoints below %.0f ps, %d cells to SLVT" $pass [llength $ends] $margin_ps $swapped]
        if {$swapped == 0} {
            break
        }
    }
    lassign [slvt_share] slvt cells
    puts [format "vt_swap: %d cells swapped; SLVT %d of %d cells (%.1f%%)" $total $slvt $cells [expr {100.0 * $slvt / $cells}]]
    return $total
}
