# Staurolite-TQ flow settings, by stage
source [file dirname [info script]]/platform.tcl

# Speed grade: its clk period and the knobs of its flow steps. The Makefile exports
# FLOW_GRADE and CLK_PERIOD_PS, which constraints/func.sdc reads.
if {![info exists ::env(FLOW_GRADE)]} {
    error "settings: FLOW_GRADE is not set; run the flow through make (GRADE=1000 or 1100)"
}
set flow_grade $::env(FLOW_GRADE)
source [file dirname [info script]]/grades/$flow_grade.tcl
if {![info exists ::env(CLK_PERIOD_PS)] || $::env(CLK_PERIOD_PS) != $clk_period_ps} {
    error "settings: CLK_PERIOD_PS must be the grade's $clk_period_ps ps"
}

# Threads, pinned so that runs repeat exactly
set stage_threads 4
set place_threads 8

# Scan: every plain flip-flop gets its scan twin of the same drive
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en

# Floorplan, in um. Box frozen with the 2-lane RTL: synthesized cells and macros fill 54% of the L core.
set box_size 157.58
set notch_fraction 0.40
set core_margin 2.16
set utilization_target 54
set macro_halo 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: M8 and M9 follow the chip grid, with a second M8 pair at half its pitch,
# and M9 carries the supply pins
set chip_grid_pitch 21.6

# Routing: signals stay on M7 and below, M8 and M9 belong to the chip grid
set signal_layers M2-M7
set clock_layers M4-M7

# Placement and timing. Synthesis maps to L, the clock gate is R, and repair may use SL.
set place_flavours {L R SL}
set flow_corner SS
set place_density 0.70
