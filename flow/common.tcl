# Libraries, layers and threads for every OpenROAD stage
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/vt_swap.tcl

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $stage_threads
source $platform_dir/liberty_suppressions.tcl

foreach flavour $place_flavours {
    foreach lib [stdcell_libs $flavour $flow_corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
