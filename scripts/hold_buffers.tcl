# Hold buffers of a routed database, counted by the path that each chain of them sits on
set measure_scenes {ff}
source [file dirname [info script]]/measure_session.tcl

# Functional mode with scan_en free, as repair times it, so that scan links and data paths are both timed
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Repair names every hold buffer hold<N>, at the clock tree, global route and ECO stages
set block [ord::get_db_block]
set buffers [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && $input eq ""} {
            set input $iterm
        } elseif {[$iterm isOutputSignal] && $output eq ""} {
            set output $iterm
        } else {
            error "hold buffers: [$inst getName] ([[$inst getMaster] getName]) is not a buffer"
        }
    }
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        error "hold buffers: [$inst getName] is not connected as a buffer"
    }
    dict set buffers [$inst getName] [list $input $output]
    dict incr masters [[$inst getMaster] getName]
}
if {[dict size $buffers] == 0} {
    error "hold buffers: $measure_odb has no instance named hold<N>"
}

# Chains: each buffer belongs to the last buffer of the series it drives into
proc next_buffer {name} {
    global buffers
    foreach iterm [[[lindex [dict get $buffers $name] 1] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $buffers $load]} {
            return $load
        }
    }
    return ""
}

set chains [dict create]
dict for {name terms} $buffers {
    set end $name
    while {[set next [next_buffer $end]] ne ""} {
        set end $next
    }
    dict lappend chains $end $name
}

# Clock branch of a register: the clock gate or port its clock comes from
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "hold buffers: clock net [$net getName] has no driver"
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# The input port behind a net through buffers and inverters, or nothing
proc port_behind {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL" || [$driver findITerm B] ne "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Class of each chain from the worst hold path through its last buffer
set classes {
    "scan link inside one clock branch"
    "scan link between clock branches"
    "SRAM input"
    "register to register, functional"
    "port"
    "SRAM output"
    "on no functional hold path"
}
set chain_count [dict create]
set buffer_count [dict create]
set listing {}
dict for {end members} $chains {
    set output [lindex [dict get $buffers $end] 1]
    set pin [get_pins $end/[[$output getMTerm] getName]]
    set worst ""
    foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }

    # A chain on no functional hold path was added for shift mode, which times the register
    # access fields for hold. It counts as a port chain when buffers and inverters lead to a port.
    if {$worst eq ""} {
        set port [port_behind [[lindex [dict get $buffers $end] 0] getNet]]
        set class [expr {$port eq "" ? "on no functional hold path" : "port"}]
        set route [expr {$port eq "" ? "-" : "$port -> (no functional hold path)"}]
    } else {
        set start [get_property $worst startpoint]
        set finish [get_property $worst endpoint]
        set route "[get_full_name $start] -> [get_full_name $finish]"
        set scan_mux 0
        foreach point [get_property $worst points] {
            if {[string match scan_mux_*/A2 [get_full_name [$point pin]]]} {
                set scan_mux 1
            }
        }
        if {[$start is_top_level_port] || [$finish is_top_level_port]} {
            set class "port"
        } else {
            set start_inst [sta::sta_to_db_inst [$start instance]]
            set end_inst [sta::sta_to_db_inst [$finish instance]]
            if {[[$end_inst getMaster] isBlock]} {
                set class "SRAM input"
            } elseif {[[$start_inst getMaster] isBlock]} {
                set class "SRAM output"
            } elseif {[get_full_name [$finish port]] eq "SI" || $scan_mux} {
                if {[clock_branch $start_inst] eq [clock_branch $end_inst]} {
                    set class "scan link inside one clock branch"
                } else {
                    set class "scan link between clock branches"
                }
            } else {
                set class "register to register, functional"
            }
        }
    }
    dict incr chain_count $class
    dict incr buffer_count $class [llength $members]
    lappend listing [format "%-34s %3d  %s" $class [llength $members] $route]
}

# Table, and every chain in a listing beside it
set total 0
set lines [list "Hold buffers (hold<N>) of $measure_odb, by the worst functional hold path at FF through each chain" ""]
lappend lines [format "%-34s %7s %8s" "path class" chains buffers]
foreach class $classes {
    set chain_number [expr {[dict exists $chain_count $class] ? [dict get $chain_count $class] : 0}]
    set buffer_number [expr {[dict exists $buffer_count $class] ? [dict get $buffer_count $class] : 0}]
    lappend lines [format "%-34s %7d %8d" $class $chain_number $buffer_number]
    incr total $buffer_number
}
lappend lines [format "%-34s %7d %8d" total [dict size $chains] $total]
if {$total != [dict size $buffers] || [dict size $chain_count] == 0} {
    error "hold buffers: $total of [dict size $buffers] buffers classified"
}
lappend lines "" "Cells: [join [lmap {master count} $masters {list $master $count}] {, }]"

set table_file $::env(MEASURE_REPORT)
set output [open $table_file w]
puts $output [join $lines "\n"]
close $output
set output [open [file rootname $table_file].chains.txt w]
puts $output [join [lsort $listing] "\n"]
close $output
puts [join $lines "\n"]
