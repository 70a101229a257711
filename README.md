# Staurolite-TQ

Staurolite-TQ is the transform, secondary-transform, quantization and split-decision
engine of an AVS2 encoder. For each 16x16 residual region it computes the 16x16, 8x8,
16x4 and 4x16 splits with the AVS2 integer DCT, applies the 4x4 secondary transform to
intra TUs, quantizes with the reference encoder's deadzone, estimates distortion and
rate over 4x4 coefficient groups, and sends the levels of the cheapest allowed split to
the entropy coder. It is a flat ASAP7 hard macro with an L-shaped outline, running at
1.0 GHz with two transform lanes and taking one region every 512 cycles.

![Routed 2-lane block, run r06](runs/r06_route/route.png)

## Targets and results

The block is built at two transform lanes. The RTL is frozen at commit `351f6c7` and
the outline at a `box_size` of 157.58 um (a 157.68 um box with a 63.18 um notch, L core
19,528 um2). Figures come from run r05 (`runs/r05_place`, placement, flow of commit
`a4d55fd`) and run r06 (`runs/r06_route`, the rebuild with the flow fixes, routed, flow
of commit `c6cce59`) as the table names them. The routed sign-off figures of run r04
(`runs/r04_signoff`) belong to the earlier 4-lane build and are kept only as its record.

| Target | Specification | Measured (2 lanes) | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | +17.4 ps on the flow's extracted parasitics after detailed routing (r06); +6.0 ps at placement with ideal clocks (r05) | flow reports |
| Hold at SS and FF, 10 ps | slack >= 0 | -1.3 ps on the flow's extracted parasitics after detailed routing, before the ECO rounds (r06) | flow reports |
| Throughput | <= 512 cycles a region at 2 lanes (256 at 4) | 512 | bench `test=workload` |
| Latency, last residual to first level | <= 720 cycles at 2 lanes (360 at 4) | 670 | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on RTL at 2 lanes, and 12 of 12 at 4 lanes (`make bench-lanes4`); netlists not simulated yet at 2 lanes | sign-off `bench` |
| Cells | about 48,000 (limit 96,000) | 54,603 after the first synthesis (r05), 14% over the estimate; 54,949 with the r06 synthesis | synthesis |
| SLVT share | <= 32% of cells | 0.0% (52,523 cells at placement, r06) | `scripts/slvt_share.py` |
| Starting utilization | 54% | 54.0% of the L core from the first synthesis, 56.5% after placement (r05) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, no router violation (r06) | `scripts/floorplan_check.py`, router |
| Static IR drop | <= 3% per rail | not measured at 2 lanes; the SRAM macro grid now in the flow read 2.01% VDD and 1.83% VSS in a 4-lane trial | r04 trial |
| Power, DRC, LVS | reported; kit decks | not run at 2 lanes | |
| Port budgets, constraints | locked limits | `sdc`, `constrained` and `exceptions` pass on the placed database (r05) | `signoff --early` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass, survivors 19, 21, 28 and 98 answered | sign-off, r05 and CI |

## Status

The block is not signed off. At two lanes the function checks (`lock`, `design`,
`bench`, `coverage`, `mutants`) pass, placement at the frozen outline meets setup at
SS, and the rebuild with the flow fixes (run r06) routes with no router violation,
setup met and hold 1.3 ps short on the flow's extraction. The first ECO round then
stops in its detailed route with DRT-1231 on one scan-enable pin, so the later ECO
rounds, the final database, the hand-off views and a full `signoff run` have not been
made at two lanes. The items in `signoff/pending` were measured on the 4-lane database
of run r04. Their causes, found on that database, are in `runs/r04_signoff/record.rst`,
and the flow now carries the fixes: the synthesis keeps the RTL's registers, the scan
chains follow the clock branches, the SRAM clocks are tapped earlier (7,015 clock-tree
hold buffers in r05, 2,435 in r06), and the ECO rounds strip the wires of the nets
they repair and time functional mode again after the shift-mode round.

Closed: specification at two lanes with its review (R14 to R23), reference model, RTL
(frozen at two lanes; the 4-lane build stays legal), testbench with phase sweeps,
coverage and mutants, constraints for both modes, floorplan, placement, clock tree and
routing at the new outline, the SRAM macro grid and the global-route layer adjustments
in the flow. Known weaknesses are listed in `doc/design_review.rst` and
`doc/verification.rst`.

## Using the repository

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout with its
Python module, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, cases current, four-state reset check and its failure case, the bench at 4 lanes, `signoff --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` |
| `make bench-lanes4` | the testbench's twelve runs on the 4-lane build of the RTL |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final gds` | clock tree, global and detailed routing, the three ECO rounds (functional, shift mode, functional again), final database and GDS |
| `make handoff` | GDS, LEF, netlist, SS and FF Liberty, SPEF and SDC into `build/handoff` |
| `make scan-flush scan-flush-bad` | the chain flush on the final netlist, and its failure on a copy with one chain cut |
| `make measure measure-bad` | clock insertion and skew by mode, corner and clock, hold buffers by path class, L utilization and SLVT share of `final.odb`, `final.spef` and `final.def` in `FLOW_BUILD` (each overridable as `MEASURE_ODB`, `MEASURE_SPEF`, `MEASURE_DEF`) into `reports/measure`, and each of these scripts failing on a bad input made from those files |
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
| `scripts/` | the project's own checks (SLVT share, L utilization, floorplan targets, scan flush, reset check, clock report) and measurements (clock insertion by mode, hold buffers by path class) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records with report excerpts and layout pictures, `signoff.csv` |
