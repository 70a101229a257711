# Derivative only: the block's final stage (flow/final.tcl, unchanged), reading the
# threshold-voltage ECO's database eco5.odb (flow/staurolite_tq4/eco_vt.tcl) in place of
# round 4's eco4.odb
rename read_db read_db_of_the_tool
proc read_db {args} {
    set args [lmap word $args {string map {/eco4.odb /eco5.odb} $word}]
    puts "final: read_db [join $args]"
    read_db_of_the_tool {*}$args
}
source [file dirname [info script]]/../final.tcl
