# Staurolite-TQ functional mode, in ps and fF

# Speed grade: clk period in ps, 1000 for the 1.0 GHz grade (the default) and 909 for
# 1.1 GHz. The flow and sign-off set CLK_PERIOD_PS from flow/grades/GRADE.tcl.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1000
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Mode
# Scan shift is off in this mode, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers drive the logic and the reset pins do not.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]

# Residual stream
set_input_delay {*}$clk_edge -max 450 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_edge -max 450 [get_ports res_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports res_ready]

# Level stream
set_input_delay {*}$clk_edge -max 400 [get_ports lvl_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports lvl_ready]
set_output_delay {*}$clk_edge -max 350 [get_ports {lvl_valid lvl_data[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {lvl_valid lvl_data[*]}]

# Register port
set_input_delay {*}$reg_edge -max 2000 [get_ports reg_req]
set_input_delay {*}$reg_edge -min 0 [get_ports reg_req]
set_output_delay {*}$reg_edge -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {reg_ack reg_rdata[*]}]

# reg_write, reg_addr and reg_wdata go straight to capture registers on a clk gate that opens only
# after the synchronized request rises, and the master holds them until reg_ack or a reg_clk reset.
# They are asynchronous to clk and take the same one-period bound as the clock crossings below. The
# zero delay on clk only gives the timer a launch for that bound.
set access_fields [get_ports {reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$clk_edge 0 $access_fields
set_max_delay $clk_period -ignore_clock_latency -from $access_fields
# Hold on these held fields has no meaning, because they never change while the capture gate is open.
set_false_path -hold -from $access_fields

# Scan ports carry no shift in this mode, so they get 500 ps each way (half the 1.0 GHz period).
# Chains 0 to 6 run on clk and chain 7 on reg_clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 500 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 500 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$reg_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and reg_rst_n are asynchronous and reach only the clearing stages of their synchronizers
# here. The bound of one clk period keeps their wires short enough for a reset to act in that cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock crossings
# clk and reg_clk are asynchronous. Every crossing lands on a two-flop synchronizer, or carries data that
# is held while a synchronized level selects it, so the path only needs a bound of one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
