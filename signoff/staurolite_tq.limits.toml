# Staurolite-TQ sign-off limits, from the requirements

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface and mode
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# All eight SRAM macros present at their planned sizes
[[goal]]
figure = "macro_area_um2"
min = 3063.0

# Throughput and latency, scaled to four transform lanes
# region_cycles leaves out stalled cycles; latency_cycles is taken with lvl_ready high
[[goal]]
figure = "region_cycles_at_4_lanes"
value = "bench_region_cycles * bench_lanes / 4"
max = 256

[[goal]]
figure = "latency_cycles_at_4_lanes"
value = "bench_latency_cycles * bench_lanes / 4"
max = 360

# Outline fixed at the RTL freeze at two transform lanes: the L core filled to the
# 54% starting utilization by the first synthesis (157.68 um bounding box, 63.18 um
# notch, 19,528 um2 core). die_area_um2 is the bounding box's square.
[[goal]]
figure = "die_area_um2"
max = 24863.0

# Power recovery after release 1.2: energy of the logic and clock tree per clk cycle,
# in pJ (mW times ns), over the sustained workload's window at TT, with the eight
# macros' estimated 18 mW above taken out. Release 1.1 read 59.1 pJ at grade 1000
# (77.1 mW at 1.0 ns) and 59.0 pJ at grade 1100 (82.9 mW at 0.909 ns); the goal is
# 10% below, in both grades.
[[goal]]
figure = "logic_energy_per_cycle_pj"
value = "(power_mw - 18.0) * period_ns"
max = 53.2
