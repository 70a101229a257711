# Clock insertion delay and skew at every register and SRAM clock pin
#
# Sourced by a flow stage with the design and constraints loaded, or run alone:
#   CLOCK_REPORT_DB=build/1000/flow/cts.odb [CLOCK_REPORT_SPEF=build/1000/flow/final.spef] \
#   FLOW_BUILD=build/1000/flow openroad -no_init -no_splash -exit scripts/clock_report.tcl

if {[info exists ::env(CLOCK_REPORT_DB)] && [ord::get_db_block] eq "NULL"} {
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
    read_db $::env(CLOCK_REPORT_DB)
    define_scene ss -liberty $slow_libs
    define_scene ff -liberty $fast_libs
    source [file dirname [info script]]/../flow/timing.tcl
    if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
        foreach scene {ss ff} {
            read_spef -corner $scene $::env(CLOCK_REPORT_SPEF)
        }
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set clock_report_file $report_dir/clock.txt
}

set port_window 30.0
set report_lines {}
proc note {line} {
    lappend ::report_lines $line
}

# Clock gate or root buffer that a clock pin hangs from, through the tree's buffers
proc branch_of {net} {
    global branch_cache
    set start $net
    set path {}
    while {![info exists branch_cache($net)]} {
        lappend path $net
        if {[llength [$net getBTerms]] > 0} {
            set branch_cache($net) "ungated"
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set branch_cache($net) "undriven"
            break
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set branch_cache($net) [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set branch_cache($net) "undriven"
            break
        }
        set net [$input getNet]
    }
    foreach seen $path {
        set branch_cache($seen) $branch_cache($net)
    }
    return $branch_cache($start)
}

# Early and late arrival of the rising edge at a pin, by scene and clock, in ps
proc pin_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![string match "*(clock prop)*" $tag]} {
                continue
            }
            set key [list [lindex $tag 1] [lindex $tag 3] $side]
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
                dict set found $key $time
            }
        }
        $paths finish
    }
    return $found
}

# Sinks: register clock pins (clock gates are branches, not sinks) and SRAM clock pins
foreach scene [sta::scenes] {
    sta::redirect_string_begin
    report_clock_latency -scenes $scene
    note [sta::redirect_string_end]
}
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] findITerm GCLK] ne "NULL"} {
        continue
    }
    lappend sinks $pin
}
set macro_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend macro_sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# Port registers: those on paths to or from data ports, found through the logic between
proc sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL")}]
}

proc port_cone {net direction} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] == ($direction eq "forward")} {
                    continue
                }
                if {[sequential $inst]} {
                    lappend found [$inst getName]
                    continue
                }
                if {[$inst findITerm GCLK] ne "NULL"} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}
                        && [$other isOutputSignal] == ($direction eq "forward")} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set quiet_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode}
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $quiet_ports || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach name [port_cone [$bterm getNet] $direction] {
        dict set port_registers [string map {\\ ""} $name] 1
    }
}

# Arrivals by scene and clock, midway between early and late
set arrival [dict create]
set sink_iterms [dict create]
foreach pin [concat $sinks $macro_sinks] {
    set name [get_full_name $pin]
    dict set sink_iterms $name [sta::sta_to_db_pin $pin]
    set times [pin_arrivals $pin]
    foreach key [dict keys $times] {
        lassign $key scene clock side
        if {$side ne "min" || ![dict exists $times [list $scene $clock max]]} {
            continue
        }
        set middle [expr {([dict get $times $key] + [dict get $times [list $scene $clock max]]) / 2}]
        dict set arrival $scene $clock $name $middle
    }
}

set over_window 0
dict for {scene clocks} $arrival {
    dict for {clock pins} $clocks {
        set values [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        note [format "%s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $scene $clock [llength $values] $low $high $mean [expr {$high - $low}]]

        # By branch
        set branches [dict create]
        dict for {name time} $pins {
            dict lappend branches [branch_of [[dict get $sink_iterms $name] getNet]] $time
        }
        dict for {branch times} $branches {
            set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            note [format "    %-36s %5d sinks  %6.1f to %6.1f ps  mean %+6.1f ps from the clock's" $branch [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$branch_mean - $mean}]]
        }

        # SRAM clock pins
        foreach pin $macro_sinks {
            set name [get_full_name $pin]
            if {[dict exists $pins $name]} {
                note [format "    SRAM %-40s %+6.1f ps from the mean" $name [expr {[dict get $pins $name] - $mean}]]
            }
        }

        # Port registers against the window around the mean
        set worst 0
        set worst_name ""
        set outside 0
        set count 0
        dict for {name time} $pins {
            if {![dict exists $port_registers [file dirname $name]]} {
                continue
            }
            incr count
            set offset [expr {$time - $mean}]
            if {abs($offset) > $port_window} {
                incr outside
            }
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
        note [format "    port registers: %d, worst %+.1f ps (%s), %d beyond %.0f ps" $count $worst $worst_name \
            $outside $port_window]
        incr over_window $outside
    }
}
note "clock report: $over_window port register arrivals beyond $port_window ps of their clock's mean"

set text [join $report_lines "\n"]
puts $text
if {[info exists clock_report_file]} {
    set output [open $clock_report_file w]
    puts $output $text
    close $output
}
