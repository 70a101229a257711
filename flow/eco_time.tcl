# Worst setup and hold of one mode on an extracted ECO database. Appends one line to ECO_REPORT.
source [file dirname [info script]]/common.tcl

set slow_libs $macro_libs
set fast_libs $macro_libs
foreach flavour $place_flavours {
    lappend slow_libs {*}[stdcell_libs $flavour SS]
    foreach lib [stdcell_libs $flavour FF] {
        read_liberty $lib
        lappend fast_libs $lib
    }
}
read_db $::env(ECO_ODB)
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source [file dirname [info script]]/timing.tcl
foreach scene {ss ff} {
    read_spef -corner $scene $::env(ECO_SPEF)
}
set mode $::env(ECO_MODE)
set ::clock_tree_built 1

# With scan_en held at 1, OpenSTA passes no rising edge through the clock gates and
# leaves their registers untimed, so shift mode is timed with scan_en free
set sdc constraints/$mode.sdc
if {$mode eq "shift"} {
    source [file dirname [info script]]/strip_nets.tcl
    set sdc [free_scan_enable_sdc $sdc [file rootname $::env(ECO_REPORT)]_shift.sdc]
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set line [format "%s mode: setup %.1f ps (SS), hold %.1f ps at SS, %.1f ps at FF" $mode \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ss] [sta::worst_slack -min -scene ff]]
puts $line
set report [open $::env(ECO_REPORT) a]
puts $report $line
close $report
