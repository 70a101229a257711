# Extraction of a routed database in a session of its own, since extraction drops
# the router's patches from the database in memory. EXTRACT_ODB in, EXTRACT_SPEF out.
source [file dirname [info script]]/common.tcl
read_db $::env(EXTRACT_ODB)
source [file dirname [info script]]/timing.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
