# Staurolite-TQ four-lane derivative, level staurolite_tq4: the frozen RTL built with
# TQ_LANES=4 (design_tq4.json) in an L outline of its own, behind the block's pins.
# Grade 1000 (clk at 1.0 GHz) only:
#   signoff run signoff/staurolite_tq4.toml
# make LEVEL=staurolite_tq4 passes the same variables (Makefile, SIGNOFF_VARS).
include = "signoff/staurolite_tq4.limits.toml"
name = "staurolite_tq4-$grade"
design = "$design"

# About 80,000 cells and eight SRAMs, so every tool gets six times its usual time
patience = 6

[vars]
grade = "1000"
clk_period_ps = "1000"
design = "design_tq4.json"

[files]
synth = "build/staurolite_tq4/$grade/flow/synth.v"
odb = "build/staurolite_tq4/$grade/flow/final.odb"
gds = "build/staurolite_tq4/$grade/flow/final.gds"

# constraints/func.sdc takes the grade's clk period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Outside drivers and loads, as the SDCs set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports in functional mode, where scan_en holds them idle. func.sdc gives the
# clk chains half a clk period, and chain 7 an external delay of 2 ns, which is stricter.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SRAM macros: the kit's LEF and Liberty, with behavioural models of our own
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Crossings between clk and reg_clk, and the two reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin clears the first two stages of its reset_sync, which release through two more flip-flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset_sync output follows the pin, so the tester drives reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req_level*"]
reason = "request level from reg_clk into clk through sync_bit u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.ack_level*"]
reason = "acknowledge level from clk into reg_clk through sync_bit u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tq_ctrl.u_reset_sync.settled*"]
reason = "clk reset state into reg_clk through sync_bit u_reset_state_sync"

# The access fields come straight from the pins, so no synchroniser of their own domain qualifies them
[[crossing]]
scheme = "other"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "access fields held by the master until reg_ack or a reg_clk reset, captured in clk on a clock gate that opens only after the request level has passed u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.read_data*"]
reason = "read data held from before the acknowledge level rises, taken in reg_clk only once the synchronized acknowledge is seen"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flip-flops after synthesis, and the chains are stitched after placement"

# Hand-off views kept in views/staurolite_tq4/GRADE/ and named after the level, each compared
# with the copy that make handoff builds (views of release 1.2, not built yet).
# GDS, netlist and SPEF stay out of the repository.
[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4.lef"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4.lef"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_ss.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_ss.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_ss_min.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_ss_min.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_ff.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_ff.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_ff_min.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_ff_min.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_shift_ss.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_shift_ss.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_shift_ss_min.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_shift_ss_min.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_shift_ff.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_shift_ff.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_shift_ff_min.lib"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_shift_ff_min.lib"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_func.sdc"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_func.sdc"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_shift.sdc"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_shift.sdc"

[[rebuilt]]
committed = "views/staurolite_tq4/$grade/staurolite_tq4_scan.txt"
built = "build/staurolite_tq4/$grade/handoff/staurolite_tq4_scan.txt"

# Static drop, the worse of the two rails. The locked limit of 3% is shared with the chip
# grid, and the integration notes promise the chip at least 1.21% of it, so the level's own
# drop is held to 1.79%. The locked file sets limits.ir_drop_pct, which an including file
# cannot set again, so the bar is a goal on sign-off's figure ir_drop_pct.
[[goal]]
figure = "ir_drop_pct"
max = 1.79

[power]
workload = "test=workload"
# The sustained window: from the first header taken to the last level beat sent,
# leaving out reset and the rate-table writes
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
