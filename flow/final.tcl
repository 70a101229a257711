# Final database, extraction and timing at SS and FF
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
read_db $build_dir/eco4.odb
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source [file dirname [info script]]/timing.tcl

# Filler and supplies
filler_placement [concat {*}[lmap flavour $place_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement
check_supplies

# Views. The netlist leaves out cells without logic (taps and fillers).
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set logic 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set logic 1
            }
        }
        if {!$logic} {
            lappend physical_only [$master getName]
        }
    }
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v

# Extraction. ASAP7 has one rule set, so one SPEF serves both corners, read once for each.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach scene {ss ff} {
    read_spef -corner $scene $build_dir/final.spef
}

# Timing with the built tree
set final_sdc constraints/func.sdc
set ::clock_tree_built 1
read_constraints $final_sdc
write_timing_report final
foreach scene {ss ff} {
    set heading [open $report_dir/final.timing.txt a]
    puts $heading "\nScene $scene"
    close $heading
    report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format end >> $report_dir/final.timing.txt
}
set clock_report_file $report_dir/final.clock.txt
source [file dirname [info script]]/../scripts/clock_report.tcl
