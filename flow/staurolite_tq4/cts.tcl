# Clock tree of the four-lane derivative: the block's tree step, with repeaters to far sinks

# The tree builder hangs a flip-flop that joins no cluster on the branch net above the
# leaves. On the larger box such a net ran 98 um from its buffer to the register-port
# synchronizer in the southwest corner, and gave 111 ps of clock slew there at TT in run
# r14 (sign-off allows 60). Any register clock pin more than far_sink_um from its driver
# therefore gets a chain of repeaters with at most repeater_step_um of wire each, right
# after the tree is built, so the repair that follows sees the new arrivals.
# flow/cts.tcl stays as released for the block, so this wraps the builder's command.
set far_sink_um 50.0
set repeater_step_um 40.0

proc far_sink_repeaters {} {
    global far_sink_um repeater_step_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set count 0

    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }

    foreach iterm $sinks {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found sink_x sink_y
        set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu)}]
        if {$distance <= $far_sink_um} {
            continue
        }

        set repeaters [expr {int(ceil($distance / $repeater_step_um)) - 1}]
        set sink_name [[$iterm getInst] getName]
        set input_net $net
        for {set step 1} {$step <= $repeaters} {incr step} {
            set fraction [expr {double($step) / ($repeaters + 1)}]
            set name clkbuf_far_[incr ::far_sink_count]
            set buffer [odb::dbInst_create $block $master $name]
            set output_net [odb::dbNet_create $block clknet_far_$::far_sink_count]
            $output_net setSigType CLOCK
            [$buffer findITerm A] connect $input_net
            [$buffer findITerm Y] connect $output_net
            $buffer setLocation [expr {int($driver_x + $fraction * ($sink_x - $driver_x))}] \
                [expr {int($driver_y + $fraction * ($sink_y - $driver_y))}]
            $buffer setPlacementStatus PLACED
            set input_net $output_net
        }
        $iterm disconnect
        $iterm connect $input_net
        puts [format "cts: %s %.1f um from %s, %d repeaters" $sink_name $distance \
            [[$driver getInst] getName] $repeaters]
        incr count
    }
    puts "cts: $count far clock sinks repeated"
}

set far_sink_count 0
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    build_clock_tree {*}$args
    far_sink_repeaters
}

source [file dirname [info script]]/../cts.tcl
