# Staurolite-TQ

Staurolite-TQ is the transform, secondary-transform, quantization and split-decision
engine of an AVS2 encoder. For each 16x16 residual region it computes the 16x16, 8x8,
16x4 and 4x16 splits with the AVS2 integer DCT, applies the 4x4 secondary transform to
intra TUs, quantizes with the reference encoder's deadzone, estimates distortion and
rate over 4x4 coefficient groups, and sends the levels of the cheapest allowed split to
the entropy coder. It is a flat ASAP7 hard macro with an L-shaped outline, running at
1.0 GHz with two transform lanes and taking one region every 512 cycles.

![Final 2-lane block, run r08](runs/r08_signoff/layout.png)

## Targets and results

The block is built at two transform lanes. The RTL is frozen at commit `351f6c7` and
the outline at a 157.68 um box with a 63.18 um notch (L core 19,528 um2). The figures
below come from run r08 (`runs/r08_signoff/record.rst`): the placement database of run
r06 rebuilt from the clock tree with the flow of commit `f613fdb`, then the ECO rounds,
the final database, the hand-off views and a full `signoff run`
(`runs/r08_signoff/signoff_run.txt`, figures in `runs/signoff.csv`). The own
measurements come from `make measure` on the same final database. Later commits
change synthesis (for the RTL proof) and the shift round's port margin, and no full
run has used them yet, so a clean rebuild of this checkout is not run r08.

| Target | Specification | Measured (run r08) | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | +23.8 ps (func), +445 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func: +26.9 SS, +16.4 TT, +10.0 FF; shift: +23.6 SS, +14.4 TT, +6.2 FF | sign-off `slack` |
| Register clock 250 MHz, 120 ps | slack >= 0 | met | sign-off `slack` |
| Port budgets | residual 450 ps, ready 400 ps, level 350 ps, register port 2.0 ns | met, counted from the register nearest the mean clock arrival | sign-off `sdc`, `slack`; `make liberty-check` |
| Clocks | sharp edges, port registers near the mean | pass; clk insertion 276.9 ps mean at SS, 164.3 ps at FF, skew 85.1 / 61.0 ps; port registers within 30 ps (worst +20.0 ps); SRAM clocks 15 to 33 ps before the mean at FF | sign-off `clocks`, `make measure` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | <= 512 cycles a region at 2 lanes (256 at 4) | 512 | bench `test=workload` |
| Latency, last residual to first level | <= 720 cycles at 2 lanes (360 at 4) | 670 | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on the RTL (and 12 of 12 at 4 lanes), and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv` passes); RTL proof **open**, 184 of 8,185 registers differ | sign-off `equiv`, `rtl` |
| Cells | about 48,000 (limit 96,000) | 54,941 synthesized, 14% over the estimate; 54,172 placed | sign-off `size` |
| Hold buffers | | 983 in the final database (204 at SRAM inputs, 58 on scan links), against 3,032 in run r07b | `make measure` |
| SLVT share | <= 32% of cells | 0.1% of 54,172 cells | `scripts/slvt_share.py` |
| Starting utilization | 54% | 54.0% of the L core at freeze; 58.0% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail | VDD 2.07%, VSS 1.79% at 77.0 mW | sign-off `ir` |
| Power | reported | 77.0 mW on the sustained workload | sign-off `power` |
| DRC, LVS | kit decks | pass (DRC on 52 of 256 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.4%, branches 98.1%; mutants 90% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models | built by `make handoff` from r08; LEF and models checked against the database (`make handoff-check`) | `views/`, `doc/integration.rst` |

## Status

The block is not signed off. The full sign-off run r08 says SIGNOFF OPEN: 27 checks
pass, and the only failed item is the RTL proof, which is on the pending list. Every
setup and hold check passes in both modes at SS, TT and FF. `lock` was not applicable
in that run's checkout and passed in a run of `--only lock` there.

The RTL proof (`rtl`, in `signoff/pending`) finds 184 of 8,185 registers different
from the RTL and 17 RTL registers without a partner. The cause is in synthesis
(`runs/r07_signoff/rtl_proof.rst`): the top Booth digit of each header scale is never
two or negative, so synthesis took those slot bits as constant zero, renumbered the
remaining bits of `lambda_slot` and simplified the multipliers behind them, while the
proof starts the RTL from any state. `flow/synth.tcl` now maps the slot arrays before
`synth` and keeps the three header recoders' boundary, and on a floorplan database of
that synthesis the `rtl` check passes. A full rebuild from synthesis with it has not
been made. Release 1.0 (a `make signoff` from a clean checkout with `signoff run
--release`) has not been made either. The integration notes give the tables of run
r08's final database.

Closed: specification at two lanes with its review (R14 to R23), reference model, RTL
(frozen at two lanes; the 4-lane build stays legal), testbench with phase sweeps,
coverage and mutants, constraints for both modes, floorplan, placement, clock tree,
routing, ECO rounds that run unattended past DRT-1231, the final database and GDS, the
hand-off views with their checks, and the integration notes. Known weaknesses are
listed in `doc/design_review.rst` and `doc/verification.rst`.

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
| `make handoff` | GDS, LEF, netlist, SS and FF Liberty (each with its `_min` model), SPEF, an SDC for each mode and the scan description into `build/handoff`; `make views` copies the committed ones to `views/` |
| `make handoff-check handoff-bad` | the LEF read back against the final database, the models against flat timing at SS and FF, and each check rejecting a bad copy of its view |
| `make scan-flush scan-flush-bad` | the chain flush on the final netlist, and its failure on a copy with one chain cut |
| `make measure measure-bad` | clock insertion and skew by mode, corner and clock, hold buffers by path class, L utilization and SLVT share of `final.odb`, `final.spef` and `final.def` in `FLOW_BUILD` (each overridable as `MEASURE_ODB`, `MEASURE_SPEF`, `MEASURE_DEF`) into `reports/measure`, and each of these scripts failing on a bad input made from those files |
| `make reset-x reset-x-bad` | the four-state reset check in Icarus, and its failure on a copy without one reset |
| `make signoff` | everything to GDS and the views, the project's own checks and `signoff run` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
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
