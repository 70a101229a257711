# Staurolite-TQ scan shift mode, in ps and fF

# Clocks, both from the tester at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Mode
# Scan shift is on, so every scan flop takes SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so the reset pins drive the reset nets directly and the tester controls reset.
set_case_analysis 1 [get_ports test_mode]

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

# Ports of the clk domain and chains 0 to 6. The register access fields are read by clk registers only.
set clk_inputs [get_ports {res_valid res_data[*] lvl_ready reg_write reg_addr[*] reg_wdata[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {res_ready lvl_valid lvl_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Ports of the reg_clk domain and chain 7
set reg_inputs [get_ports {reg_req scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_edge -max 2000 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 2000 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# Resets
# The tester holds rst_n and reg_rst_n inactive while it shifts, so they keep the
# asynchronous bound of functional mode. In test mode rst_n also reaches the reg_clk
# copy of the clk reset state through the synchronizer bypass, which this bound covers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock crossings
# No chain mixes clocks, but the functional crossings are still there and the tester's two clocks are
# unrelated. They land on two-flop synchronizers or on held data, so a bound of 1 ns serves here too.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, so only the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
