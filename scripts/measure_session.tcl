# Routed database with its SPEF at the scenes in measure_scenes, for the measurement scripts
foreach name {MEASURE_ODB MEASURE_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "measure: $name must name a file"
    }
}
set measure_odb $::env(MEASURE_ODB)
set measure_spef $::env(MEASURE_SPEF)
source [file dirname [info script]]/../flow/common.tcl

# Libraries by scene
set scene_libs [dict create ss $macro_libs ff $macro_libs]
foreach flavour $place_flavours {
    dict lappend scene_libs ss {*}[stdcell_libs $flavour SS]
    if {"ff" in $measure_scenes} {
        foreach lib [stdcell_libs $flavour FF] {
            read_liberty $lib
            dict lappend scene_libs ff $lib
        }
    }
}
read_db $measure_odb
foreach scene $measure_scenes {
    define_scene $scene -liberty [dict get $scene_libs $scene]
}
source [file dirname [info script]]/../flow/timing.tcl

# Parasitics. The reader only warns about names that it can't find, so any warning stops
# the session: it means a SPEF of another database.
foreach scene $measure_scenes {
    sta::redirect_string_begin
    set failed [catch {read_spef -corner $scene $measure_spef} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        error "measure: $measure_spef can't be read: $message [string trim $log]"
    }
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $log line]} {
        error "measure: $measure_spef does not fit $measure_odb: $line"
    }
}

# Every net with wires in the database must have parasitics. Drivers of nets without
# wires, such as outputs that nothing reads, may stay bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set bare [dict create]
set section ""
foreach line [split $log "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        if {$section eq "partially unannotated" && $count > 0} {
            error "measure: $count drivers are partly annotated by $measure_spef"
        }
    } elseif {[string match " *" $line] && $section eq "unannotated"} {
        dict set bare [string trim $line] 1
    } elseif {[string trim $line] ne ""} {
        error "measure: unexpected line in the annotation report: $line"
    }
}
set missing {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && [dict exists $bare $driver]} {
            lappend missing [$net getName]
        }
    }
}
if {[llength $missing] > 0} {
    error "measure: [llength $missing] routed nets have no parasitics in $measure_spef, such as [lrange $missing 0 4]"
}
puts "measure: $measure_spef annotates every routed net ([dict size $bare] drivers of nets without wires stay bare)"
