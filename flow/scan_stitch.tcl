# Scan chains, stitched by location on the database with its clock tree built

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Chains per clock, numbered in this order: clk takes 0 to 6, reg_clk takes 7
set chains_per_clock {clk 7 reg_clk 1}
set band_width 6.0
set leaf_band_width 40.0
set mux_master [$db findMaster AO22x1_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# The port behind a scan-enable net, through the buffers that repair added
proc scan_enable_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Clock gates
set gates 0
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[scan_enable_source [$test_enable getNet]] ne $scan_enable_port} {
        error "scan stitch: clock gate [$inst getName] has its SE pin off $scan_enable_port"
    }
    incr gates
}
puts "scan stitch: $gates clock gates take $scan_enable_port as test enable"

# The port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set start $net
    while {1} {
        foreach bterm [$net getBTerms] {
            set clock_source_of($start) [$bterm getName]
            return $clock_source_of($start)
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan stitch: can't trace clock net [$net getName] through [$driver getName]"
        }
        set net [$input getNet]
    }
}

# The clock branch of a flip-flop: the clock gate output or port that its clock net
# comes from. Chains keep each branch together, because a link between two branches
# sees their skew and needs hold buffers.
proc clock_branch {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm GCLK] ne "NULL"} {
            return [$net getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [$net getName]
        }
        set net [$input getNet]
    }
}

# Synchronizer stages keep their order inside a chain
set stage_rank {first_stage 0 q 1 clear_stage1 0 clear_stage2 1 stage3 2 stage4 3 settled 4}

proc leaf_name {name} {
    set leaf [lindex [split $name .] end]
    return [lindex [split $leaf $] 0]
}

# Flip-flops by clock. Each unit is one flop, or the stages of one synchronizer in order.
set units [dict create]
set flop_count 0
set muxed 0
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
        continue
    }
    incr flop_count
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    set name [$inst getName]
    set parent [join [lrange [split $name .] 0 end-1] .]
    set group $name
    if {[string match *sync $parent] && [dict exists $stage_rank [leaf_name $name]]} {
        set group $parent
    }
    set members {}
    if {[dict exists $units $clock $group]} {
        set members [dict get $units $clock $group]
    }
    dict set units $clock $group [linsert $members end $inst]
}

# An asynchronous-clear flop has no scan twin, so its D gets a scan mux
# (AO22 with an inverted scan_en) and the chain enters at the mux.
proc scan_input {inst} {
    global block scan_enable mux_master inverter_master muxed
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL"} {
        return $scan_in
    }
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set location [$inst getLocation]

    set inverter [odb::dbInst_create $block $inverter_master scan_enable_inverter_$muxed]
    set enable_low [odb::dbNet_create $block scan_enable_low_$muxed]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $enable_low

    set mux [odb::dbInst_create $block $mux_master scan_mux_$muxed]
    set mux_out [odb::dbNet_create $block scan_mux_out_$muxed]
    $data disconnect
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $enable_low
    [$mux findITerm B2] connect $data_net
    [$mux findITerm Y] connect $mux_out
    $data connect $mux_out

    foreach cell [list $inverter $mux] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
    }
    incr muxed
    return [$mux findITerm A2]
}

# Units by clock branch, the branches from west to east by the mean x of their
# flip-flops. Inside a branch the leaves of the built tree follow each other in
# serpentine order of their centres, and the units of a leaf in serpentine order of
# their own: vertical bands, up one band and down the next.
proc serpentine {unit_list} {
    global band_width leaf_band_width stage_rank block
    set dbu [$block getDbUnitsPerMicron]
    set height [[$block getDieArea] yMax]
    set branch_x [dict create]
    set branch_count [dict create]
    set leaf_x [dict create]
    set leaf_y [dict create]
    set leaf_count [dict create]
    foreach {group insts} $unit_list {
        set clock_net [[[lindex $insts 0] findITerm CLK] getNet]
        set branch [clock_branch $clock_net]
        lassign [[lindex $insts 0] getLocation] x y
        dict incr branch_x $branch $x
        dict incr branch_count $branch
        dict incr leaf_x [$clock_net getName] $x
        dict incr leaf_y [$clock_net getName] $y
        dict incr leaf_count [$clock_net getName]
    }
    set branch_rank [dict create]
    set means {}
    dict for {branch total} $branch_x {
        lappend means [list [expr {$total / [dict get $branch_count $branch]}] $branch]
    }
    set position 0
    foreach pair [lsort -integer -index 0 $means] {
        dict set branch_rank [lindex $pair 1] $position
        incr position
    }
    set leaf_keys {}
    dict for {leaf count} $leaf_count {
        set x [expr {[dict get $leaf_x $leaf] / $count}]
        set y [expr {[dict get $leaf_y $leaf] / $count}]
        set band [expr {int($x / ($leaf_band_width * $dbu))}]
        lappend leaf_keys [list [expr {wide($band) * 100000000 + ($band % 2 ? $height - $y : $y)}] $leaf]
    }
    set leaf_rank [dict create]
    set position 0
    foreach pair [lsort -integer -index 0 $leaf_keys] {
        dict set leaf_rank [lindex $pair 1] $position
        incr position
    }
    puts "scan stitch: [dict size $branch_rank] clock branches, [dict size $leaf_rank] clock leaves"
    set keyed {}
    foreach {group insts} $unit_list {
        set ranked {}
        set x 0
        set y 0
        foreach inst $insts {
            set leaf [leaf_name [$inst getName]]
            set rank [expr {[dict exists $stage_rank $leaf] ? [dict get $stage_rank $leaf] : 0}]
            lappend ranked [list $rank $inst]
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set x [expr {$x / [llength $insts]}]
        set y [expr {$y / [llength $insts]}]
        set band [expr {int($x / ($band_width * $dbu))}]
        set along [expr {$band % 2 ? $height - $y : $y}]
        set ordered {}
        foreach pair [lsort -integer -index 0 $ranked] {
            lappend ordered [lindex $pair 1]
        }
        set clock_net [[[lindex $insts 0] findITerm CLK] getNet]
        set position [expr {wide([dict get $branch_rank [clock_branch $clock_net]]) * 10000 + [dict get $leaf_rank [$clock_net getName]]}]
        lappend keyed [list [expr {$position * 100000000000 + wide($band) * 100000000 + $along}] $ordered [expr {[llength $insts] > 1 || [[lindex $ordered 0] findITerm SI] eq "NULL"}]]
    }
    return [lsort -integer -index 0 $keyed]
}

# Cut each clock's order into its chains. A chain never ends on a synchronizer
# or an asynchronous-clear stage, so a cut moves past them to a plain flop.
set chains {}
dict for {clock count} $chains_per_clock {
    if {![dict exists $units $clock]} {
        error "scan stitch: no flip-flops on $clock"
    }
    set ordered [serpentine [dict get $units $clock]]
    set total 0
    foreach unit $ordered {
        incr total [llength [lindex $unit 1]]
    }
    set target [expr {($total + $count - 1) / $count}]
    set current {}
    set length 0
    set made 0
    foreach unit $ordered {
        lassign $unit key insts special
        lappend current $unit
        incr length [llength $insts]
        if {$made < $count - 1 && $length >= $target && !$special} {
            lappend chains $clock $current
            set current {}
            set length 0
            incr made
        }
    }
    if {[lindex $current end 2]} {
        for {set i [expr {[llength $current] - 1}]} {$i >= 0 && [lindex $current $i 2]} {incr i -1} {}
        if {$i < 0} {
            error "scan stitch: the last $clock chain has no plain flip-flop to end on"
        }
        set plain [lindex $current $i]
        set current [linsert [lreplace $current $i $i] end $plain]
    }
    lappend chains $clock $current
    incr made
    if {$made != $count} {
        error "scan stitch: $clock gave $made chains, expected $count"
    }
}

# Stitch from scan_in[k] through QN to SI, and into the buffer of scan_out[k]
set report [open $report_dir/scan_chains.txt w]
set listing [open $build_dir/scan_chains.txt w]
set chain 0
set stitched 0
foreach {clock chain_units} $chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set wire 0
    set last_location ""
    set first ""
    foreach unit $chain_units {
        foreach inst [lindex $unit 1] {
            [scan_input $inst] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block scan_chain_${chain}_$stitched]
            }
            set previous [$output getNet]
            set location [$inst getLocation]
            if {$last_location ne ""} {
                set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) \
                    + abs([lindex $location 1] - [lindex $last_location 1])}]
            }
            set last_location $location
            if {$first eq ""} {
                set first [$inst getName]
            }
            puts $listing "$chain [$inst getName]"
            incr stitched
        }
    }

    # scan_out[k] already has an output buffer, fed by a tie cell until now
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || [$port_buffer findITerm A] eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set count [expr {[llength [join [lmap unit $chain_units {lindex $unit 1}]]]}]
    set last [[lindex $chain_units end 1 end] getName]
    puts $report [format "chain %d  %-7s %5d flops  %8.1f um  first %s  last %s" $chain $clock $count \
        [expr {$wire / double([$block getDbUnitsPerMicron])}] $first $last]
    incr chain
}
close $listing

# Every flop sits in exactly one chain, and no scan input is left open
set open 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
        incr open
    }
    set test_enable [$inst findITerm SE]
    if {$scan_in ne "NULL" && [scan_enable_source [$test_enable getNet]] ne $scan_enable_port} {
        error "scan stitch: [$inst getName] has its SE pin off $scan_enable_port"
    }
}
puts $report "$stitched of $flop_count flip-flops stitched, $muxed behind scan muxes, $open scan inputs open"
close $report
puts "scan stitch: $chain chains, $stitched of $flop_count flip-flops, $muxed scan muxes, $open open scan inputs"
if {$stitched != $flop_count || $open > 0} {
    error "scan stitch: chains are incomplete"
}
