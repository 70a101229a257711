# Clock insertion and skew of the final database in one mode, at SS and FF
#   CLOCK_MODE=shift CLOCK_REPORT_FILE=build/1000/handoff/checks/clock_shift.txt FLOW_BUILD=build/1000/flow \
#   openroad -no_init -no_splash -exit scripts/mode_clock_report.tcl

source [file dirname [info script]]/../flow/common.tcl

set slow_libs $macro_libs
set fast_libs $macro_libs
foreach flavour $place_flavours {
    lappend slow_libs {*}[stdcell_libs $flavour SS]
    foreach lib [stdcell_libs $flavour FF] {
        read_liberty $lib
        lappend fast_libs $lib
    }
}
read_db $build_dir/final.odb
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source [file dirname [info script]]/../flow/timing.tcl
foreach scene {ss ff} {
    read_spef -corner $scene $build_dir/final.spef
}

# The flow's reader frees scan_en, so that the clock gates pass the clock in shift mode
# too, where OpenSTA would stop it at a gate whose test enable is held at 1.
set ::clock_tree_built 1
read_constraints constraints/$::env(CLOCK_MODE).sdc
set clock_report_file $::env(CLOCK_REPORT_FILE)
source [file dirname [info script]]/clock_report.tcl
