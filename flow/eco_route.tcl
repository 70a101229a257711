# Detailed routing of an ECO round from its guided database, in a session of its own
# so that a failed attempt leaves the database untouched. ECO_GUIDED in, ECO_OUT out.
# ECO_PINS names pins that an earlier attempt found without access (DRT-1231): their
# nets and every net with a wire over them lose their wires. ECO_ALL_WIRES=1 takes
# every signal wire off and keeps the guides.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/strip_nets.tcl
read_db $::env(ECO_GUIDED)
source [file dirname [info script]]/timing.tcl

set block [ord::get_db_block]
set pins [expr {[info exists ::env(ECO_PINS)] ? $::env(ECO_PINS) : ""}]
set cleared [nets_over_pins $pins 0.2]
puts "eco_route: [llength $pins] pins without access, [dict size $cleared] nets on and over them cleared"
dict for {name net} $cleared {
    odb::dbWire_destroy [$net getWire]
}
if {[info exists ::env(ECO_ALL_WIRES)] && $::env(ECO_ALL_WIRES)} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "eco_route: every signal wire taken off ($count nets), guides kept"
}

# Every net left to route needs a guide
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "eco_route: [llength $unguided] nets to route have no guide, first [lindex $unguided 0]"
}

set_thread_count 8
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
set_thread_count $stage_threads
set markers 0
if {[file exists $::env(ECO_DRC)]} {
    set drc [open $::env(ECO_DRC)]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "eco_route: $markers router violations"

filler_placement [concat {*}[lmap flavour $place_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement
write_db $::env(ECO_OUT)
if {$markers > 0} {
    error "eco_route: $markers router violations, see $::env(ECO_DRC)"
}
