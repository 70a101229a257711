# Hand-off views of the routed block, one corner and one mode a session
source [file dirname [info script]]/settings.tcl

set build_dir $::env(FLOW_BUILD)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view_name $::env(HANDOFF_NAME)
file mkdir $handoff_dir
set_thread_count $stage_threads

# Only this corner's libraries. With two loaded, the model of the fast corner
# takes the slow clock-to-output, which hides hold at the chip.
source $platform_dir/liberty_suppressions.tcl
foreach flavour $place_flavours {
    foreach lib [stdcell_libs $flavour [string toupper $corner]] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
source [file dirname [info script]]/timing.tcl

# Constraints without the driving cell, which write_timing_model would otherwise
# count into every arc from an input
set handoff_sdc $handoff_dir/${mode}_$corner.sdc
set source [open constraints/$mode.sdc]
set constraints [read $source]
close $source
set stripped [regsub -all -line {^set_driving_cell .*$} $constraints ""]
if {$stripped eq $constraints} {
    error "handoff: constraints/$mode.sdc sets no driving cell, so nothing was taken out"
}
set copy [open $handoff_sdc w]
puts -nonewline $copy $stripped
close $copy

# The mode as written, with scan_en held, which the flow's own reader frees. The
# hand-off SDC is written before the tree is taken into account, so its budgets
# name the clock ports only and no register inside the block.
read_sdc $handoff_sdc
if {$corner eq "ss"} {
    set sdc_file $handoff_dir/${view_name}_$mode.sdc
    write_sdc -no_timestamp $sdc_file

    # write_sdc gives the per-cell derates in a different order from run to run, so they
    # are sorted to let sign-off compare the committed SDC with a new one line by line.
    set source [open $sdc_file]
    set lines [split [read -nonewline $source] "\n"]
    close $source
    set design_line [lsearch -exact $lines "current_design $design_top"]
    if {$design_line < 0} {
        error "handoff: $sdc_file has no current_design $design_top to name $view_name"
    }
    lset lines $design_line "current_design $view_name"
    set sorted {}
    set run {}
    foreach line [concat $lines [list ""]] {
        if {[string match "set_timing_derate -cell_delay *" $line]} {
            lappend run $line
            continue
        }
        lappend sorted {*}[lsort $run] $line
        set run {}
    }
    set output [open $sdc_file w]
    puts -nonewline $output [join [lrange $sorted 0 end-1] "\n"]
    puts $output ""
    close $output
}

# Timing model of the mode. The shift models get a library name of their own, so that
# a chip can load both modes.
if {$mode eq "func"} {
    set library ${view_name}_$corner
    set described ""
} else {
    set library ${view_name}_${mode}_$corner
    set described " in scan shift mode"
}
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# With scan_en held at 1, OpenSTA passes no rising edge through the clock gates. The
# registers behind them would then have no clock, so scan_in and scan_out of their chains
# would get no arcs, and at_mean_arrival would count the budgets from the free-running
# registers alone. The shift model is therefore characterized with scan_en free, which
# also times the functional D paths against the shift budgets and errs on the safe side.
if {$mode eq "shift"} {
    source [file dirname [info script]]/strip_nets.tcl
    set handoff_sdc [free_scan_enable_sdc $handoff_sdc $handoff_dir/${mode}_${corner}_free.sdc]
    unset_case_analysis [get_ports scan_en]
}
read_sdc $handoff_sdc
set raw_file $handoff_dir/raw_${mode}_$corner.lib
write_timing_model -library_name $library -cell_name $view_name $raw_file
set source [open $raw_file]
set raw [read $source]
close $source

# write_timing_model takes the SDC's derates out while it characterizes, and gives each
# output one table, from the latest paths. The port figures are therefore timed again
# here, derated, and written over the tool's own: setup and hold at every input that a
# register captures, and the latest and the earliest clock-to-output of every output at
# each load of its table, the earliest into a second model for read_liberty -min.
# Inputs bounded by set_max_delay keep the tool's arcs.
set checks [dict create]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
                if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} {
                    continue
                }
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set latency [$end target_clk_delay]
                set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
                set key [list $name [sta::get_name [$end target_clk]] $side $edge]
                if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
                    dict set checks $key $value
                }
            }
        }
    }
}

proc table_loads {model pin} {
    set start [string first "    pin(\"$pin\") \{" $model]
    if {$start < 0 || ![regexp -start $start {cell_rise\(\w+\) \{\s*index_1\("([^"]*)"\)} $model -> loads]} {
        return {}
    }
    return [split [string map {" " ""} $loads] ","]
}

# A load set after the parasitics are read is timed wrongly until they are read again,
# so every load of the tables is set on all outputs at once and the SPEF read after it.
set output_loads [dict create]
foreach port [all_outputs] {
    dict set output_loads [get_full_name $port] [table_loads $raw [get_full_name $port]]
}
set arrivals [dict create]
foreach load [lsort -real -unique [concat {*}[dict values $output_loads]]] {
    set_load -pin_load $load [all_outputs]
    read_spef $build_dir/final.spef
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {$load ni [dict get $output_loads $name]} {
            continue
        }
        foreach edge {rise fall} {
            foreach side {max min} {
                set worst ""
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
                    if {[$end is_unconstrained]} {
                        continue
                    }
                    set value [sta::time_sta_ui [$end data_arrival_time]]
                    if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                        set worst $value
                    }
                }
                if {$worst ne ""} {
                    dict set arrivals [list $name $side $edge $load] $worst
                }
            }
        }
    }
}

# One pin group of the model text, with the figures above in place of the tool's
proc patched_pin {block pin side} {
    global checks arrivals
    set result ""
    set rest $block
    while {[regexp -indices {\n      timing\(\) \{.*?\n      \}} $rest range]} {
        lassign $range first last
        append result [string range $rest 0 [expr {$first - 1}]]
        set group [string range $rest $first $last]
        set rest [string range $rest [expr {$last + 1}] end]
        regexp {related_pin : "(\w+)"} $group -> clock
        regexp {timing_type : (\w+);} $group -> type
        if {$type in {setup_rising hold_rising}} {
            set check_side [expr {$type eq "setup_rising" ? "max" : "min"}]
            foreach edge {rise fall} {
                set key [list $pin $clock $check_side $edge]
                if {[dict exists $checks $key]} {
                    set value [format %.5f [sta::time_sta_ui [dict get $checks $key]]]
                    regsub "(${edge}_constraint\\(scalar\\) \\\u007b\\s*values\\(\")\[^\"\]*" $group "\\1$value" group
                }
            }
        } elseif {$type eq "rising_edge"} {
            foreach edge {rise fall} {
                if {[regexp "cell_${edge}\\(\\w+\\) \\\u007b\\s*index_1\\(\"(\[^\"\]*)\"" $group -> loads]} {
                    set values {}
                    foreach load [split [string map {" " ""} $loads] ","] {
                        if {![dict exists $arrivals [list $pin $side $edge $load]]} {
                            error "handoff: $pin has no $side $edge arrival at $load fF"
                        }
                        lappend values [format %.5f [dict get $arrivals [list $pin $side $edge $load]]]
                    }
                    set values [join $values ","]
                    regsub "(cell_${edge}\\(\\w+\\) \\\u007b\\s*index_1\\(\"\[^\"\]*\"\\);\\s*values\\(\")\[^\"\]*" $group "\\1$values" group
                }
            }
        }
        append result $group
    }
    append result $rest
    if {[regexp {direction : output;} $result]} {
        # The tables count from the chip's load alone
        regsub {capacitance : [0-9.]+;} $result "capacitance : 0.0000;" result
    }
    return $result
}

foreach {side suffix read_as} {max "" "the latest arrivals" min _min "the earliest arrivals, to be read with read_liberty -min"} {
    set model $raw
    set pins [regexp -all -inline {\n    pin\("([^"]+)"\) \{} $model]
    foreach {match pin} $pins {
        set start [string first $match $model]
        set stop [string first "\n    \}" $model [expr {$start + 1}]]
        set block [string range $model $start [expr {$stop - 1}]]

        # Shift mode holds scan_en at 1 and frees it only for the clock gates' sake, so the
        # tool's own arcs for it, not derated and never checked, are left out
        if {$mode eq "shift" && $pin eq "scan_en"} {
            regsub -all {\n      timing\(\) \{.*?\n      \}} $block "" block
        }
        set model [string replace $model $start [expr {$stop - 1}] [patched_pin $block $pin $side]]
    }
    set comment "Timing model of $view_name$described at [string toupper $corner] with the constraints' derates, $read_as, written by flow/handoff.tcl from the final database"
    if {![regsub {comment\s*:\s*"";} $model "comment : \"$comment\";" model]} {
        error "handoff: $raw_file has no comment attribute to fill"
    }
    if {$suffix ne ""} {
        regsub "library \\($library\\)" $model "library ($library$suffix)" model
    }
    set output [open $handoff_dir/$library$suffix.lib w]
    puts -nonewline $output $model
    close $output
}
puts "handoff: [dict size $checks] input checks and [dict size $arrivals] output arrivals timed again for the models"

# LEF from the slow functional session
if {$mode eq "func" && $corner eq "ss"} {
    # The abstract covers the whole box. The kit's technology LEF has no OVERLAP
    # layer, so the L is carried by the obstructions, which leave the notch free.
    set lef_file $handoff_dir/$view_name.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corners {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size] - 1} {incr i} {
        set point [$points get $i]
        lappend corners [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
    }
    if {[llength $corners] != 12} {
        error "handoff: the die is not an L ([expr {[llength $corners] / 2}] corners)"
    }
    lassign $corners x0 y0 x1 y1 notch_x y2 x3 notch_y width y4 x5 y5
    set height $y1
    if {$x0 != 0 || $y0 != 0 || $x1 != 0 || $y2 != $height || $x3 != $notch_x || $y4 != $notch_y
        || $x5 != $width || $y5 != 0} {
        error "handoff: the die is not an L with its notch at the northeast: $corners"
    }
    set south_arm [format "RECT 0 0 %.3f %.3f ;" $width $notch_y]
    set west_arm [format "RECT 0 %.3f %.3f %.3f ;" $notch_y $notch_x $height]

    # Supply straps on the chip grid's layers. Nothing else of the block lies on M8 and
    # above, so the straps become pins and those layers stay open for the chip grid.
    set grid_layers {M8 M9}
    set open_layers {M8 M9 Pad}
    set strap_lines [dict create]
    foreach net_name {VDD VSS} {
        set lines {}
        foreach layer $grid_layers {
            set rects {}
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                        lappend rects [format "        RECT %.3f %.3f %.3f %.3f ;" \
                            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                    }
                }
            }
            if {[llength $rects] == 0} {
                error "handoff: $net_name has no strap on $layer"
            }
            lappend lines "      LAYER $layer ;" {*}[lsort $rects]
        }
        dict set strap_lines $net_name $lines
    }

    set source [open $lef_file]
    set lines [split [read $source] "\n"]
    close $source
    set cut 0
    set pin ""
    set output [open $lef_file w]
    puts $output "# Abstract of $view_name, written by flow/handoff.tcl from the final database"
    set in_obstruction 0
    set skipping 0
    set named 0
    foreach line $lines {
        # Macro under the view's name
        if {[regsub "^(MACRO|END|  FOREIGN) ${design_top}( 0 0 ;)?\$" $line "\\1 ${view_name}\\2" line]} {
            incr named
        }

        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        }

        # Supply ports: the straps from the database take the place of the abstract's own shapes
        if {[dict exists $strap_lines $pin] && [regexp {^\s*PORT\s*$} $line]} {
            puts $output $line
            puts $output [join [dict get $strap_lines $pin] "\n"]
            set skipping 1
            continue
        }
        if {$skipping && $pin ne "" && [regexp {^\s*END\s*$} $line]} {
            set skipping 0
        }

        # Obstructions: none from M8 up, the rest cut to the L
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer in $open_layers}]
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skipping 0
        }
        if {$skipping} {
            continue
        }
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]
            && $left == 0 && $bottom == 0 && abs($right - $width) < 0.001 && abs($top - $height) < 0.001} {
            puts $output "$indent$south_arm"
            puts $output "$indent$west_arm"
            incr cut
        } else {
            puts $output $line
        }
    }
    close $output
    if {$cut == 0} {
        error "handoff: $lef_file has no obstruction over the whole box to cut to the L"
    }
    if {$named != 3} {
        error "handoff: $named of the MACRO, FOREIGN and END lines of $design_top in $lef_file were named $view_name"
    }
    puts "handoff: $cut obstructions cut to the L, notch from ($notch_x, $notch_y), supply pins on $grid_layers"
}
