# ECO helpers

# Nets on paths inside the margins lose their detailed wires before the
# incremental router starts. The router rebuilds a routed net from its wire, which for
# some nets reaches only part of their pins, and repair then stops with RSZ-0074 (run
# r04). A margin of "" leaves that kind of path out. Returns the stripped nets by name.
proc strip_failing_nets {setup_margin hold_margin} {
    set stripped [dict create]
    foreach {min_max margin} [list max $setup_margin min $hold_margin] {
        if {$margin eq ""} {
            continue
        }
        foreach path_end [find_timing_paths -path_delay $min_max -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                set term [sta::sta_to_db_pin $pin]
                if {$term eq "NULL" || $term eq ""} {
                    continue
                }
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    dict set stripped [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $stripped {
        odb::dbWire_destroy [$net getWire]
    }
    return $stripped
}

# Nets to route again after repair: those of every cell that is new, resized or moved,
# and those of the cells beside one in its row. A new neighbour can take the access
# point of a pin whose net keeps its wire, and the router then stops with DRT-1231 on
# that pin (run r06). Takes the master and place of every cell before repair, by name.
proc touched_nets {before} {
    set block [ord::get_db_block]
    set reach [expr {[$block getDbUnitsPerMicron] / 2}]
    set rows [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        }
    }
    set insts [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set low [expr {[$box xMin] - $reach}]
        set high [expr {[$box xMax] + $reach}]
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry left right other
            if {$right >= $low && $left <= $high} {
                dict set insts [$other getName] $other
            }
        }
    }
    set nets [dict create]
    dict for {name inst} $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Cells that repair added or resized keep one site free on each side when they are
# legalized. Packed against a flip-flop, a hold buffer left its SE pin without an
# access point, and the router stopped with DRT-1231 (run r06).
proc pad_new_cells {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend names $name
        }
    }
    if {[llength $names] > 0} {
        set_placement_padding -instances [get_cells $names] -left 1 -right 1
    }
    return [llength $names]
}
