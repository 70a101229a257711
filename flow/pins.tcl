# Pin placement from the data flow

set pin_depth 0.24
set pin_pitch 0.576

# Pins go one after another along an edge, fully inside the die and centred on
# a track. Vertical edges take M4 and horizontal ones M5. The die lies below the
# notch's south edge and west of its west edge, so those pins reach down or left.
proc place_along {names edge start pitch} {
    global box notch pin_depth
    switch $edge {
        west        { set line 0.0;    set inward 1;  set layer M4 }
        notch_west  { set line $notch; set inward -1; set layer M4 }
        south       { set line 0.0;    set inward 1;  set layer M5 }
        north       { set line $box;   set inward -1; set layer M5 }
        notch_south { set line $notch; set inward -1; set layer M5 }
        default     { error "pin placement: unknown edge $edge" }
    }
    set position $start
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "pin placement: no port $name"
        }
        set depth [expr {$line + $inward * $pin_depth / 2}]
        set along [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        if {$layer eq "M4"} {
            place_pin -pin_name $name -layer M4 -location [list $depth $along] -pin_size [list $pin_depth 0.024]
        } else {
            place_pin -pin_name $name -layer M5 -location [list $along $depth] -pin_size [list 0.024 $pin_depth]
        }
        set position [expr {$position + $pitch}]
    }
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Residual stream and clock: west edge, middle third, top to bottom
set names [concat [bus res_data 63 32] res_valid clk rst_n res_ready [bus res_data 31 0]]
set pitch [expr {$box / 3 / [llength $names]}]
place_along [lreverse $names] west [expr {$box / 3 + $pitch / 2}] $pitch

# Level stream: the notch's inner edges, from the inner corner outwards
place_along [concat lvl_ready [bus lvl_data 31 0]] notch_south [expr {$notch + 1.0}] $pin_pitch
place_along [concat lvl_valid [bus lvl_data 63 32]] notch_west [expr {$notch + 1.0}] $pin_pitch

# Register port: southwest corner, requests along the south edge and answers up the west edge
place_along [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 9 0] [bus reg_wdata 31 0] scan_in\[7\] scan_out\[7\]] south 4.0 $pin_pitch
place_along [concat reg_ack [bus reg_rdata 31 0]] west 4.0 $pin_pitch

# Scan: north edge of the west arm, centred on it, away from the streams
set names [list scan_en test_mode]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
}
set pitch 4.32
place_along $names north [expr {$notch / 2 - $pitch * ([llength $names] - 1) / 2}] $pitch

# Every port has a pin
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "pin placement: port [$bterm getName] has no pin"
    }
}
