# Clock insertion and skew of one mode at SS and FF, from the arrivals of scripts/clock_report.tcl
set measure_scenes {ss ff}
source [file dirname [info script]]/measure_session.tcl

# Constraints of the mode, on the built tree
set sdc $::env(MEASURE_SDC)
set mode [file rootname [file tail $sdc]]
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    error "clock measure: $sdc: $message"
}
if {[regexp -line {^.*(not found|matches nothing|no objects).*$} $log line]} {
    error "clock measure: $sdc matches nothing somewhere: $line"
}
set_propagated_clock [all_clocks]

# With SE or ENA of a clock gate held constant, OpenSTA takes the ASAP7 gate's conditional
# fall arcs and drops its unconditional arc, so the rising edge stops at the gate. Shift mode
# holds scan_en at 1 and would lose every gated register. scan_en is freed in both modes
# for this report, which moves no rising-edge arrival.
unset_case_analysis [get_ports scan_en]

set table_file $::env(MEASURE_REPORT)
set clock_report_file [file rootname $table_file].branches.txt
source [file dirname [info script]]/clock_report.tcl

# Every clock reaches sinks at every scene, and every sink has a clock
if {[llength $sinks] == 0 || [llength $macro_sinks] == 0 || [dict size $port_registers] == 0} {
    error "clock measure: [llength $sinks] register clock pins, [llength $macro_sinks] SRAM clock pins\
        and [dict size $port_registers] port registers found"
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach scene $measure_scenes {
    set clocked [dict create]
    foreach clock $clock_names {
        if {![dict exists $arrival $scene $clock]} {
            error "clock measure: $clock reaches no sink at $scene"
        }
        foreach name [dict keys [dict get $arrival $scene $clock]] {
            dict set clocked $name 1
        }
    }
    set unclocked {}
    foreach pin [concat $sinks $macro_sinks] {
        if {![dict exists $clocked [get_full_name $pin]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked] > 0} {
        error "clock measure: [llength $unclocked] sinks have no clock arrival at $scene, such as [lrange $unclocked 0 3]"
    }
}

# Tables by scene and clock
set lines [list "Clock insertion at register and SRAM clock pins, $mode mode ($sdc), database $measure_odb" ""]
lappend lines [format "%-6s %-6s %-8s %6s %8s %8s %8s %8s" mode corner clock sinks "min ps" "max ps" "mean ps" "skew ps"]
set sram_lines {}
set window_lines {}
foreach scene $measure_scenes {
    foreach clock $clock_names {
        set pins [dict get $arrival $scene $clock]
        set values [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set corner [string toupper $scene]
        lappend lines [format "%-6s %-6s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $mode $corner $clock \
            [llength $values] $low $high $mean [expr {$high - $low}]]

        foreach pin $macro_sinks {
            set name [get_full_name $pin]
            if {[dict exists $pins $name]} {
                lappend sram_lines [format "%-6s %-6s %-8s %-28s %+8.1f" $mode $corner $clock $name \
                    [expr {[dict get $pins $name] - $mean}]]
            }
        }

        set count 0
        set beyond 0
        set worst 0.0
        set worst_name "-"
        dict for {name time} $pins {
            if {![dict exists $port_registers [file dirname $name]]} {
                continue
            }
            incr count
            set offset [expr {$time - $mean}]
            if {abs($offset) > $port_window} {
                incr beyond
            }
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
        lappend window_lines [format "%-6s %-6s %-8s %9d %+8.1f %6d  %s" $mode $corner $clock $count $worst \
            $beyond $worst_name]
    }
}
lappend lines "" "SRAM clock pins, offset from the clock's mean" ""
lappend lines [format "%-6s %-6s %-8s %-28s %8s" mode corner clock pin "ps"]
lappend lines {*}$sram_lines
lappend lines "" [format "Port registers against a window of %.0f ps around the clock's mean" $port_window] ""
lappend lines [format "%-6s %-6s %-8s %9s %8s %6s  %s" mode corner clock registers "worst ps" beyond "worst register"]
lappend lines {*}$window_lines

set output [open $table_file w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
