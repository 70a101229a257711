# The hand-off LEF read back against the final database: outline, pins and supply straps
#   LEF_CHECK_FILE=build/1000/handoff/staurolite_tq.lef LEF_CHECK_MACRO=staurolite_tq FLOW_BUILD=build/1000/flow \
#   openroad -no_init -no_splash -exit scripts/lef_check.tcl

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $stage_threads

set lef_file $::env(LEF_CHECK_FILE)
set macro_name $::env(LEF_CHECK_MACRO)
set build_dir $::env(FLOW_BUILD)
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M8 M9}
set open_layers {M8 M9 Pad}

set failures 0
proc miss {message} {
    incr ::failures
    puts "lef check: $message"
}

foreach file [list $build_dir/final.odb $lef_file] {
    if {![file readable $file]} {
        puts "lef check: FAIL, $file can't be read"
        exit 1
    }
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_lef -library $lef_file
set master ""
foreach lib [$db getLibs] {
    set found [$lib findMaster $macro_name]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "lef check: FAIL, $lef_file has no macro $macro_name"
    exit 1
}

proc box_key {layer box} {
    return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline: the L of the die polygon
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend xs [[$points get $i] getX]
    lappend ys [[$points get $i] getY]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
if {[llength $xs] != 3 || [llength $ys] != 3} {
    puts "lef check: FAIL, the die polygon is not an L: $xs by $ys"
    exit 1
}
lassign $xs left notch_x width
lassign $ys bottom notch_y height
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    miss "size [$master getWidth] by [$master getHeight] against the die's $width by $height"
}

proc inside_l {x y} {
    global left bottom width height notch_x notch_y
    return [expr {$x >= $left && $x < $width && $y >= $bottom && $y < $height && !($x >= $notch_x && $y >= $notch_y)}]
}

# Each signal layer's obstructions cover the L exactly. The cells of the grid that the
# rectangles' edges make are tested at their centres.
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer [concat $signal_layers $open_layers] {
    if {![dict exists $obstructions $layer]} {
        if {$layer in $signal_layers} {
            miss "no obstruction on $layer"
        }
        continue
    }
    if {$layer in $open_layers} {
        miss "obstruction on $layer, which only the supply pins may use"
        continue
    }
    set boxes [dict get $obstructions $layer]
    set edges_x [list $left $width $notch_x]
    set edges_y [list $bottom $height $notch_y]
    foreach box $boxes {
        lappend edges_x [$box xMin] [$box xMax]
        lappend edges_y [$box yMin] [$box yMax]
    }
    set edges_x [lsort -integer -unique $edges_x]
    set edges_y [lsort -integer -unique $edges_y]
    set uncovered 0
    set over_notch 0
    for {set i 0} {$i < [llength $edges_x] - 1} {incr i} {
        for {set j 0} {$j < [llength $edges_y] - 1} {incr j} {
            set x [expr {([lindex $edges_x $i] + [lindex $edges_x [expr {$i + 1}]]) / 2}]
            set y [expr {([lindex $edges_y $j] + [lindex $edges_y [expr {$j + 1}]]) / 2}]
            set covered 0
            foreach box $boxes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    set covered 1
                }
            }
            set wanted [inside_l $x $y]
            if {$wanted && !$covered} {
                incr uncovered
            } elseif {$covered && !$wanted} {
                incr over_notch
            }
        }
    }
    if {$uncovered > 0} {
        miss "$layer obstructions leave $uncovered parts of the L open"
    }
    if {$over_notch > 0} {
        miss "$layer obstructions reach $over_notch parts outside the L"
    }
}

# Signal pins: name, direction, layer and rectangle as in the database
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        miss "pin $name is missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        miss "pin $name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the database"
    }
    set built {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend built [box_key [[$box getTechLayer] getName] $box]
        }
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract [box_key [[$box getTechLayer] getName] $box]
        }
    }
    if {[lsort $built] ne [lsort $abstract]} {
        miss "pin $name at [lsort $abstract] in the LEF, at [lsort $built] in the database"
    }
    incr checked
}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$block findBTerm $name] eq "NULL"} {
        miss "pin $name is not a port of the database"
    }
}

# Supply pins: every strap on the grid layers, and nothing else there
set straps 0
foreach net_name {VDD VSS} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
        miss "supply pin $net_name is missing"
        continue
    }
    set expected [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    if {[$mterm getSigType] ne $expected} {
        miss "supply pin $net_name is [$mterm getSigType], not $expected"
    }
    set built {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $grid_layers} {
                lappend built [box_key [[$box getTechLayer] getName] $box]
            }
        }
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract [box_key [[$box getTechLayer] getName] $box]
        }
    }
    if {[llength $built] == 0} {
        miss "$net_name has no strap on $grid_layers in the database"
    }
    if {[lsort $built] ne [lsort $abstract]} {
        miss "supply pin $net_name has [llength $abstract] shapes in the LEF against [llength $built] straps on $grid_layers"
    }
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[lsearch -exact $abstract [box_key [[$box getTechLayer] getName] $box]] < 0} {
                    miss "$net_name pin shape [box_key [[$box getTechLayer] getName] $box] of the database is not in the LEF"
                }
            }
        }
    }
    incr straps [llength $built]
}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[info exists seen_master([$cell getName])]} {
        continue
    }
    set seen_master([$cell getName]) 1
    foreach box [$cell getObstructions] {
        if {[[$box getTechLayer] getName] in $open_layers} {
            miss "[$cell getName] has an obstruction on [[$box getTechLayer] getName]"
        }
    }
}

set notch_side [expr {($width - $notch_x) / double($dbu)}]
if {$failures > 0} {
    puts "lef check: FAIL, $failures differences between $lef_file and the database"
    exit 1
}
puts [format "lef check: PASS, %.3f um box with a %.3f um notch, %d signal pins, %d supply straps on %s" \
    [expr {$width / double($dbu)}] $notch_side $checked $straps $grid_layers]
