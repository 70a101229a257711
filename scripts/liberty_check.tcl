# One session of the Liberty check: the block's ports timed through its model or flat
# at one corner, with the port budgets moved from the mean clock arrival to the clock
# ports. Run by scripts/liberty_check.

source [file dirname [info script]]/../flow/settings.tcl
sta::set_thread_count 4

set view $::env(CHECK_VIEW)
set top $::env(CHECK_TOP)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set figures [open $work/$view.txt w]

# Libraries of this corner only. A kit cell library or the model comes first, because the
# first library read sets the units (ps and fF) in which the SDC is read.
if {$view eq "flat"} {
    foreach flavour $place_flavours {
        foreach lib [stdcell_libs $flavour [string toupper $corner]] {
            read_liberty $lib
        }
    }
} else {
    read_liberty $::env(CHECK_LIB)
    read_liberty -min $::env(CHECK_MIN_LIB)
}
foreach lib $macro_libs {
    read_liberty $lib
}
if {$view eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $top
    read_spef $::env(CHECK_SPEF)
} else {
    read_verilog $work/wrapper.v
    link_design ${top}_wrapper
}

# Clocks, exceptions, loads and derates of the hand-off SDC, and the tree propagated
read_sdc $work/base.sdc
set_propagated_clock [all_clocks]

# The models carry the block's own derates, so the SDC's must not reach their arcs again
if {$view eq "model"} {
    set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# Mean clock arrival at the block's registers: measured flat, given to the model
set latency [dict create]
if {$view eq "flat"} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    foreach clock {clk reg_clk} {
        dict set latency $clock [mean_clock_arrival $clock]
        puts $figures "latency $clock [format %.2f [dict get $latency $clock]]"
    }
} else {
    foreach {clock value} $::env(CHECK_LATENCY) {
        dict set latency $clock $value
    }
}

# Port delays of the SDC, moved by that arrival: an input launches it later, an output
# must arrive that much earlier
set source [open $work/port_delays.sdc]
set moved 0
foreach line [split [read $source] "\n"] {
    if {![regexp {^(set_(input|output)_delay) ([-0-9.]+) (-clock \[get_clocks \{(\w+)\}\].*)$} $line -> command direction delay rest clock]} {
        if {[string trim $line] ne ""} {
            error "liberty check: port delay line not understood: $line"
        }
        continue
    }
    set shift [dict get $latency $clock]
    set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    eval [list $command $delay] $rest
    incr moved
}
close $source
if {$moved == 0} {
    error "liberty check: no port delay in $work/port_delays.sdc"
}

# Worst slack and output arrival of each port group, in ps
set groups {
    res_in {input {res_valid res_data[*]}}
    lvl_ready {input {lvl_ready}}
    reg_req {input {reg_req}}
    reg_fields {input {reg_write reg_addr[*] reg_wdata[*]}}
    scan_in {input {scan_in[*]}}
    resets {input {rst_n reg_rst_n}}
    res_ready {output {res_ready}}
    lvl_out {output {lvl_valid lvl_data[*]}}
    reg_out {output {reg_ack reg_rdata[*]}}
    scan_out {output {scan_out[*]}}
}
foreach {group spec} $groups {
    lassign $spec direction patterns
    set ports [get_ports $patterns]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        }
        set slack ""
        set arrival ""
        foreach end $ends {
            if {[$end is_unconstrained]} {
                continue
            }
            set value [sta::time_sta_ui [$end slack]]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
            if {$direction eq "output"} {
                set value [sta::time_sta_ui [$end data_arrival_time]]
                if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} {
                    set arrival $value
                }
            }
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$slack eq ""} {
            puts $figures "$group $check none"
            continue
        }
        puts $figures [format "%s %s %.2f" $group $check $slack]
        if {$arrival ne ""} {
            puts $figures [format "%s clock_to_output_%s %.2f" $group $side $arrival]
        }
    }
}
puts $figures "end"
close $figures
