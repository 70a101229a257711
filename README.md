# Staurolite-TQ

Staurolite-TQ is the transform, secondary-transform, quantization and split-decision
engine of an AVS2 encoder. For each 16x16 residual region it computes the 16x16, 8x8,
16x4 and 4x16 splits with the AVS2 integer DCT, applies the 4x4 secondary transform to
intra TUs, quantizes with the reference encoder's deadzone, estimates distortion and
rate over 4x4 coefficient groups, and sends the levels of the cheapest allowed split to
the entropy coder. It is a flat ASAP7 hard macro with an L-shaped outline, running at
1.0 GHz and taking one region every 256 cycles.

![Routed layout after ECO round 2, run r04](runs/r04_signoff/layout.png)

## Targets and results

The RTL is frozen at commit `bc3eb5d` and the outline at a 180.09 um box. Figures come
from run r04 (`runs/r04_signoff`), whose flow is that of commit `2d522c2`, and from
the full `signoff run` on its database unless the table names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | -18.9 ps in func at SS (15 endpoints, TNS -100.9 ps) after ECO round 2; shift met. Func met after ECO round 1 (+9.7 ps in the flow's extraction) | sign-off, func and shift |
| Hold at SS and FF, 10 ps | slack >= 0 | -2.7 ps at FF (1 endpoint in func, 2 in shift) | sign-off, func and shift |
| Clock window at port registers | 30 ps of the mean (plan), 5% of the period (sign-off) | worst 22 ps at SS | sign-off `clocks` |
| Throughput | <= 256 cycles a region at 4 lanes | 256 | bench `test=workload` |
| Latency, last residual to first level | <= 360 cycles at 4 lanes | 325 | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on RTL, and every run on both netlists | sign-off `bench`, `gatesim` |
| Cells | about 48,000 (limit 96,000) | 80,765 after synthesis | sign-off `size` |
| SLVT share | <= 32% of cells | 0.1% (46 of 86,638 cells) | `scripts/slvt_share.py` on the final DEF |
| Starting utilization | 54% | 54.0% at the 180.09 um box | r02 |
| Signal layers | M1 to M7, M8 and M9 grid only | M2 to M7 | sign-off `routing` |
| Power, sustained workload at 1.0 GHz | reported | 87.0 mW, with the stated SRAM estimates | sign-off `power` |
| Static IR drop | <= 3% per rail | 3.54% on VDD at the SRAM supply pins, VSS within 3%; 2.01% in a trial with denser M5 over the SRAMs | sign-off `ir` |
| DRC, LVS | kit decks | `drc` passes on the 73 of 361 windows it samples, `lvs` passes (SRAMs taken as their LEF pins) | sign-off `drc`, `lvs` |
| Port budgets, both modes | locked limits | `sdc`, `constrained` and `exceptions` pass | sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | sign-off |
| Full scan | every chain shifts | 8 chains, 9,441 flip-flops; flush passes on the final netlist and fails on a cut chain | `make scan-flush` |
| Control outputs after reset | never unknown | `res_ready`, `lvl_valid`, `reg_ack` known | `make reset-x` |

## Status

The block is not signed off. The last full `signoff run`, with `signoff/pending` in
place, ends in SIGNOFF OPEN (25 checks passed, `rtl`, `ir`, `slack` and `clocks` open,
`runs/r04_signoff/signoff_run3.txt`). The open items are functional setup (-18.9 ps) and hold (-2.7 ps) after ECO round 2, whose shift-mode repair buffered a secondary-transform net, clock-pin slew at TT on six registers of the register port (70.9 ps against 60 ps), static IR drop on VDD (3.54%) at the SRAM supply pins, and the proof of the final netlist against the RTL (340 of 10,445 registers not proved). The full run on the database of ECO round 1 had met functional timing (+9.7 ps) and failed slew, clock-pin slew, shift-mode hold, the scan port budgets, IR drop and the RTL proof instead (`runs/r04_signoff/record.rst`).

Closed: specification, reference model, RTL (frozen), testbench with coverage and
mutants, constraints for both modes, floorplan, scan, clock tree, routing to GDS with
DRC, LVS and routing checks clean, hand-off views, scan flush and the four-state reset
check. Known weaknesses are listed in `doc/design_review.rst` and
`doc/verification.rst`.

## Using the repository

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout with its
Python module, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, cases current, four-state reset check and its failure case, `signoff --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final gds` | clock tree, global and detailed routing, the two ECO rounds, final database and GDS |
| `make handoff` | GDS, LEF, netlist, SS and FF Liberty, SPEF and SDC into `build/handoff` |
| `make scan-flush scan-flush-bad` | the chain flush on the final netlist, and its failure on a copy with one chain cut |
| `make reset-x reset-x-bad` | the four-state reset check in Icarus, and its failure on a copy without one reset |
| `make signoff` | everything to GDS and the views, the project's own checks and `signoff run` |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` is created by the flow. Each stage keeps its database, and a stage runs again
only when the content of its inputs changes.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our SRAM models |
| `tb/` | the top-level testbench and the four-state reset testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | yosys and OpenROAD stage scripts, ECO rounds included |
| `scripts/` | the project's own checks (SLVT share, L utilization, floorplan targets, scan flush, reset check, clock report) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records with report excerpts and layout pictures, `signoff.csv` |
