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

# Nets of the named pins, and nets with a wire shape within margin um of them
proc nets_over_pins {pins margin} {
    set block [ord::get_db_block]
    set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set boxes {}
    set found [dict create]
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "nets_over_pins: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} {
            error "nets_over_pins: no pin $pin"
        }
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            dict set found [$net getName] $net
        }
    }
    if {[llength $boxes] == 0} {
        return $found
    }

    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $found [$net getName]]} {
            continue
        }
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                        set hit 1
                    }
                }
            }
        }
        if {$hit} {
            dict set found [$net getName] $net
        }
    }
    return $found
}

# Detailed route of an ECO round in child sessions (flow/eco_route.tcl). An attempt
# can stop with DRT-1231 on a pin that nothing near it changed, because the wires
# already over the pin leave it no access point. The next attempt clears the wires
# on and over every such pin, and the last one routes every net again from its guide.
proc route_eco {guided out report_base} {
    set pins {}
    set attempts 4
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set ::env(ECO_GUIDED) $guided
        set ::env(ECO_OUT) $out
        set ::env(ECO_DRC) ${report_base}_drc.rpt
        set ::env(ECO_PINS) $pins
        set ::env(ECO_ALL_WIRES) [expr {$attempt == $attempts}]
        set log ${report_base}_route$attempt.log
        puts "route_eco: attempt $attempt, [llength $pins] pins cleared, all wires $::env(ECO_ALL_WIRES), log $log"
        set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit $::flow_dir/eco_route.tcl >& $log}]
        if {!$failed} {
            puts "route_eco: attempt $attempt routed"
            return $attempt
        }
        set source [open $log]
        set text [read $source]
        close $source
        set new [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {[llength $new] == 0} {
            error "route_eco: attempt $attempt failed without DRT-1231, see $log"
        }
        set added 0
        foreach {match pin} $new {
            if {$pin ni $pins} {
                lappend pins $pin
                incr added
            }
        }
        puts "route_eco: attempt $attempt stopped with DRT-1231 on [expr {[llength $new] / 2}] pins, $added of them new"
        # The same pins again go straight to the full reroute
        if {$added == 0 && $attempt < $attempts - 1} {
            set attempt [expr {$attempts - 1}]
        }
    }
    error "route_eco: no attempt routed, see ${report_base}_route*.log"
}

# A copy of a mode's constraints with scan_en left free. With scan_en held at 1,
# OpenSTA passes no rising edge through the clock gates, so at_mean_arrival would
# average the free-running registers alone and count the port budgets from a later
# register than sign-off, whose clock-gate views have no such condition.
proc free_scan_enable_sdc {sdc out} {
    set source [open $sdc]
    set text [read $source]
    close $source
    set freed [regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text ""]
    if {$freed eq $text} {
        error "free_scan_enable_sdc: $sdc holds no scan_en at 1"
    }
    set copy [open $out w]
    puts -nonewline $copy $freed
    close $copy
    return $out
}
