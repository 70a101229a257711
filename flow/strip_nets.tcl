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
