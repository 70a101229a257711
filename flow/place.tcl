# Placement
source [file dirname [info script]]/common.tcl
read_db $build_dir/floorplan.odb
source [file dirname [info script]]/timing.tcl
read_constraints constraints/func.sdc
set_thread_count $place_threads

# Global placement. Every timing-driven pass rebuffers all pins, about 13 minutes
# at 80,000 cells, so one pass at 30% overflow is all we take.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density $place_density
estimate_parasitics -placement
report_design_area

# Slew, capacitance and fanout repair
repair_design
report_design_area

# SLVT on the paths that miss the grade's margin with ideal clocks
estimate_parasitics -placement
swap_to_slvt $vt_swap_margin_ps $vt_swap_share

# Detailed placement; cells that repair added or resized join the supplies first
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Reports at SS with ideal clocks
estimate_parasitics -placement
write_timing_report place
write_db $build_dir/place.odb
write_def $build_dir/place.def
