# Detailed routing from the global-route checkpoint of flow/global_route.tcl
source [file dirname [info script]]/common.tcl
read_db $build_dir/global_route.odb
source [file dirname [info script]]/timing.tcl

# Detailed route on eight threads. The layer range is set_routing_layers' from timing.tcl.
set_thread_count 8
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set_thread_count $stage_threads

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set drc [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
puts "route: $markers router violations"

# Filler after routing. Decap cells carry M1 shapes that can break spacing to
# the wires now in place, so only plain fillers go in.
filler_placement [concat {*}[lmap flavour $place_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement

# Written before any extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def
if {$markers > 0} {
    error "route: $markers router violations, see $report_dir/route_drc.rpt"
}
