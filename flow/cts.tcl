# Scan stitch and clock tree
source [file dirname [info script]]/common.tcl

# Fast corner beside the slow one, so that repair sees hold where it binds.
# Scenes must exist before the wire RC is set in timing.tcl.
set slow_libs $macro_libs
set fast_libs $macro_libs
foreach flavour $place_flavours {
    lappend slow_libs {*}[stdcell_libs $flavour SS]
    foreach lib [stdcell_libs $flavour FF] {
        read_liberty $lib
        lappend fast_libs $lib
    }
}
read_db $build_dir/place.odb

define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source [file dirname [info script]]/timing.tcl
set cts_sdc constraints/func.sdc
read_constraints $cts_sdc

# SRAM clock pins leave the tree builder, which would give them a macro tree of
# their own, clocked well ahead of the registers that talk to them.
set block [ord::get_db_block]
set clock_nets {}
foreach port {clk reg_clk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            lappend macro_clock_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] SRAM clock pins held out of the tree"

# Tree on M5 with strong buffers. The platform's clock wire RC is 51 ohm/um,
# far above M5's 19, and would make the builder stack buffers.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none
report_cts

# Scan chains, stitched on the built tree so that a chain keeps each leaf's flip-flops
# together. A link between two leaves sees their skew and the derate of both paths
# below the branch point: in run r06 the 3,196 such links took 461 hold buffers at
# this stage, and the 4,641 links inside a leaf took none.
source [file dirname [info script]]/scan_stitch.tcl

# SRAM clocks hang on the free-running tree, each through two buffers of its own: a
# feed beside the buffer it is a sibling of, so the tapped net keeps its length, and a
# driver at the SRAM's clock pins. With the feed's wire ending on the SRAM pins (run
# r06), 75 um of wire and 50 fF of pins took 74 ps at FF and gave 175 ps of slew at TT.
# The feed starts one level above the nearest leaf and moves once the tree is balanced.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc gated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {[$driver findITerm GCLK] ne "NULL"} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]] && ![gated [[$inst findITerm Y] getNet]]} {
        lappend leaves $inst
    }
}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_pins [dict create]
foreach {iterm source} $macro_clock_pins {
    dict lappend macro_pins [$iterm getInst] $iterm
    dict set macro_clocks [$iterm getInst] [[lindex [$source getBTerms] 0] getName]
}

# Taps run from the leaf's input net up to the root buffer's, and each feed sits
# beside the buffer that its tap drives on the way down to that leaf
proc connect_feed {macro level} {
    global sram_feeds sram_taps sram_leaves sram_levels
    set feed [dict get $sram_feeds $macro]
    set taps [dict get $sram_taps $macro]
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [lindex $taps $level]
    set sibling [dict get $sram_leaves $macro]
    if {$level > 0} {
        set sibling [net_driver [lindex $taps [expr {$level - 1}]]]
    }
    $feed setLocation {*}[$sibling getLocation]
    $feed setPlacementStatus PLACED
    dict set sram_levels $macro $level
    return $sibling
}

set sram_feeds [dict create]
set sram_taps [dict create]
set sram_leaves [dict create]
set sram_levels [dict create]
dict for {macro pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        if {[clock_source [[$leaf findITerm Y] getNet]] ne [dict get $macro_clocks $macro]} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer for [$macro getName]"
    }
    set taps {}
    set tap [[$best findITerm A] getNet]
    while {[llength [$tap getBTerms]] == 0} {
        lappend taps $tap
        set input [[net_driver $tap] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set tap [$input getNet]
    }

    set name [string map {. _} [$macro getName]]
    set feed [odb::dbInst_create $block $feed_buffer clkfeed_macro_$name]
    set feed_net [odb::dbNet_create $block clknet_feed_$name]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    set driver [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$driver findITerm A] connect $feed_net
    [$driver findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $driver setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $driver setPlacementStatus PLACED

    dict set sram_feeds $macro $feed
    dict set sram_taps $macro $taps
    dict set sram_leaves $macro $best
    set sibling [connect_feed $macro [expr {min(1, [llength $taps] - 1)}]]
    puts [format "cts: %s fed beside %s, above leaf %s %.1f um from its pin, %d taps up to the root" \
        [$macro getName] [$sibling getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [llength $taps]]
}
detailed_placement
global_connect

# Port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $cts_sdc
estimate_parasitics -placement

# Gated branches. The builder balances them with delay buffers about 20 ps
# apiece and overshoots by up to two of them, which would put the small groups'
# port registers outside the 30 ps window. A delay buffer comes out when every
# branch behind it is late by more than 12 ps, and a branch early by more than
# 12 ps gets one more buffer in front of its clock gate.
proc clock_gate_of {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ungated
}

proc branch_offsets {} {
    set times [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[clock_source $net] ne "clk"} {
            continue
        }
        dict lappend times [clock_gate_of $net] [get_property $pin arrival_max_rise]
    }
    set all [concat {*}[dict values $times]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    return [dict map {branch values} $times {
        expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}
    }]
}

proc gates_behind {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates [$inst getName]
        } elseif {[$inst findITerm Y] ne "NULL"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend gates {*}[gates_behind $next]
            }
        } else {
            lappend gates ungated
        }
    }
    return [lsort -unique $gates]
}

# One change a round, measured again after each
proc remove_delay_buffer {offsets} {
    global block
    set chosen ""
    set chosen_branches {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set branches [gates_behind [[$inst findITerm Y] getNet]]
        set late 1
        foreach branch $branches {
            if {$branch eq "ungated" || [dict get $offsets $branch] <= 12.0} {
                set late 0
            }
        }
        if {$late && [llength $branches] > [llength $chosen_branches]} {
            set chosen $inst
            set chosen_branches $branches
        }
    }
    if {$chosen eq ""} {
        return 0
    }
    set output [[$chosen findITerm Y] getNet]
    set input [[$chosen findITerm A] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    puts "cts: [$chosen getName] out, ahead of $chosen_branches"
    odb::dbInst_destroy $chosen
    odb::dbNet_destroy $output
    return 1
}

proc add_delay_buffer {offsets} {
    global block
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set added 0
    dict for {branch offset} $offsets {
        if {$branch eq "ungated" || $offset >= -12.0} {
            continue
        }
        set gate [$block findInst $branch]
        set clock_pin [$gate findITerm CLK]
        set name [string map {. _} $branch]_[incr ::delay_count]
        set buffer [odb::dbInst_create $block $master clkdelay_$name]
        set net [odb::dbNet_create $block clknet_delay_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        puts [format "cts: delay buffer ahead of %s, which was %.1f ps early" $branch $offset]
        incr added
    }
    return $added
}

set delay_count 0
for {set round 0} {$round < 8} {incr round} {
    set offsets [branch_offsets]
    dict for {branch offset} $offsets {
        puts [format "cts: round %d, %-36s %+6.1f ps from the mean at SS" $round $branch $offset]
    }
    if {![remove_delay_buffer $offsets] && ![add_delay_buffer $offsets]} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
# SRAM taps. Each SRAM clock should arrive 30 ps ahead of its clock's register mean
# at FF. Hold at the SRAM inputs binds there, since the SRAMs' 50 ps hold is the same at
# every corner, and in run r06 the SRAM inputs had 285 ps of setup slack or more at SS.
# A feed moves one level at a time towards that target and settles on the level that
# came nearest.
proc arrival_ff {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 1] eq "ff" && [string match "*(clock prop)*" $tag]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc register_mean_ff {clock} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        if {[clock_source [[sta::sta_to_db_pin $pin] getNet]] eq $clock} {
            lappend times [arrival_ff $pin]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set sram_target -30.0
set settled [dict create]
set tried [dict create]
for {set round 0} {$round < 6 && [dict size $settled] < [dict size $sram_feeds]} {incr round} {
    sta::worst_slack_cmd max
    set means [dict create]
    set moved 0
    dict for {macro feed} $sram_feeds {
        if {[dict exists $settled $macro]} {
            continue
        }
        set clock [dict get $macro_clocks $macro]
        if {![dict exists $means $clock]} {
            dict set means $clock [register_mean_ff $clock]
        }
        set pin [lindex [dict get $macro_pins $macro] 0]
        set offset [expr {[arrival_ff [get_pins [$macro getName]/[[$pin getMTerm] getName]]] - [dict get $means $clock]}]
        set level [dict get $sram_levels $macro]
        dict set tried $macro $level $offset
        puts [format "cts: round %d, %-20s tap level %d, %+6.1f ps from the mean at FF" $round [$macro getName] $level $offset]
        set next [expr {$offset > $sram_target ? $level + 1 : $level - 1}]
        if {$next < 0 || $next >= [llength [dict get $sram_taps $macro]]} {
            set next $level
        }
        if {$next == $level || [dict exists $tried $macro $next]} {
            set best $level
            dict for {candidate candidate_offset} [dict get $tried $macro] {
                if {abs($candidate_offset - $sram_target) < abs([dict get $tried $macro $best] - $sram_target)} {
                    set best $candidate
                }
            }
            dict set settled $macro $best
            if {$best == $level} {
                continue
            }
            set next $best
        }
        connect_feed $macro $next
        incr moved
    }
    if {$moved == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
dict for {macro level} $sram_levels {
    puts [format "cts: %s fed from %s, tap level %d" [$macro getName] \
        [[net_driver [lindex [dict get $sram_taps $macro] $level]] getName] $level]
}

global_connect
read_constraints $cts_sdc
estimate_parasitics -placement
set clock_report_file $report_dir/cts_tree.clock.txt
source [file dirname [info script]]/../scripts/clock_report.tcl

# Slew, capacitance and fanout, then setup, then hold with margin at both corners.
# The hold margin of 8 ps sits on top of the 10 ps uncertainty. At 15 ps, run r04 spent
# about 3,300 buffers on scan links that had 0 to 15 ps of their own.
set_thread_count $place_threads
repair_design
swap_to_slvt $vt_swap_margin_ps $vt_swap_share 3 ss
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 8 -max_utilization 80
set_thread_count $stage_threads

detailed_placement
global_connect
check_placement -verbose
check_supplies

# Reports at SS and FF
estimate_parasitics -placement
set clock_report_file $report_dir/cts.clock.txt
source [file dirname [info script]]/../scripts/clock_report.tcl
write_timing_report cts
foreach scene {ss ff} {
    set heading [open $report_dir/cts.timing.txt a]
    puts $heading "\nScene $scene"
    close $heading
    report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format end >> $report_dir/cts.timing.txt
}
write_db $build_dir/cts.odb
