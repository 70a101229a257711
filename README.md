# Staurolite-TQ

Staurolite-TQ is the transform, secondary-transform, quantization and split-decision
engine of an AVS2 encoder. For each 16x16 residual region it computes the 16x16, 8x8,
16x4 and 4x16 splits with the AVS2 integer DCT, applies the 4x4 secondary transform to
intra TUs, quantizes with the reference encoder's deadzone, estimates distortion and
rate over 4x4 coefficient groups, and sends the levels of the cheapest allowed split to
the entropy coder. It is a flat ASAP7 hard macro with an L-shaped outline, running at
1.0 GHz with two transform lanes and taking one region every 512 cycles.

<img src="runs/r09_release/layout.png" alt="Final 2-lane block, run r09 (release 1.0)" width="360">

Release 1.0 is commit `b72a8a5` (tag `release-1.0`), signed off by run r09
(`runs/r09_release/record.rst`). `make signoff` from a clean checkout says **SIGNOFF
PASS** (29 passed), and `signoff run --release` on it says **SIGNOFF PASS** (30 passed,
the record's 22 figures among them; not applicable: frozen, antenna, levels, faults).
Nothing is open in sign-off.

## Targets and results

The block is built at two transform lanes. The RTL is frozen at commit `351f6c7` and
the outline at a 157.68 um box with a 63.18 um notch (L core 19,528 um2). Every figure
below comes from run r09: a clean checkout of `d593116` built from synthesis to GDS and
the hand-off views, then `make signoff SIGNOFF_FLAGS=--record` on the release commit
(`runs/r09_release/signoff_run.txt`, figures in `runs/signoff.csv`). The own
measurements come from `make measure` on the same final database.

| Target | Specification | Measured (run r09) | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | +31.9 ps (func), +361.9 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func and shift: +26.6 SS, +16.0 TT, +10.0 FF | sign-off `slack` |
| Register clock 250 MHz, 120 ps | slack >= 0 | met | sign-off `slack` |
| Port budgets | residual 450 ps, ready 400 ps, level 350 ps, register port 2.0 ns | met, counted from the register nearest the mean clock arrival | sign-off `sdc`, `slack`; `make liberty-check` |
| Clocks | sharp edges, port registers near the mean | pass; clock pin slew 36.6 ps at TT; clk insertion 290.4 ps mean at SS, 175.0 ps at FF, skew 80.8 / 59.0 ps; port registers within 30 ps (worst +27.0 ps); SRAM clocks 20 to 33 ps before the mean at FF | sign-off `clocks`, `make measure` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | <= 512 cycles a region at 2 lanes (256 at 4) | 512 | bench `test=workload` |
| Latency, last residual to first level | <= 720 cycles at 2 lanes (360 at 4) | 670 | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on the RTL (and 12 of 12 at 4 lanes), and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv`); synthesized equal to the RTL (`rtl`, 7 of 7 items; 27 of 25,218 compare points by 20,000 random cycles, not proof) | sign-off `equiv`, `rtl` |
| Cells | about 48,000 (limit 96,000) | 54,761 synthesized, 14% over the estimate; 53,991 placed | sign-off `size` |
| Hold buffers | | 1,081 in the final database (173 at SRAM inputs, 62 on scan links, 601 at ports) | `make measure` |
| SLVT share | <= 32% of cells | 0.1% of 53,991 cells | `scripts/slvt_share.py` |
| Starting utilization | 54% | 54.0% of the L core at freeze; 58.1% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail | VDD 2.08%, VSS 1.79% at 77.1 mW | sign-off `ir` |
| Power | reported | 77.1 mW on the sustained workload at TT | sign-off `power` |
| DRC, LVS | kit decks | pass (DRC on 52 of 256 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.4%, branches 98.1%; mutants 90% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models | built by `make handoff`; LEF and models checked against the database (`make handoff-check`); committed views equal the rebuilt ones (`rebuilt`) | `views/`, `doc/integration.rst` |

## Status

Signed off. Run r09 says SIGNOFF PASS (29 passed; not applicable: frozen, antenna,
levels, faults, record), and the list of pending items is empty. How the release was
run, step by step, is in `runs/r09_release/record.rst`: the first `make signoff` of the
clean checkout built every stage and then stopped at `signoff run`, because `--release`
and `--record` can't share one run; the rebuilt Liberty models and scan description
were committed to `views/`, and the same checkout, fast-forwarded, ran `make signoff`
to its end with no stage built again (content stamps), then `signoff run --release`.

Closed: specification at two lanes with its review (R14 to R23), reference model, RTL
(frozen at two lanes; the 4-lane build stays legal), testbench with phase sweeps,
coverage and mutants, constraints for both modes, floorplan, placement, clock tree,
routing, ECO rounds that run unattended past DRT-1231, the final database and GDS, the
RTL proof, the hand-off views with their checks, and the integration notes (from run
r09).

Open, none of them a sign-off item: the cell count is 14% over the plan's estimate of
48,000 (the limit is 96,000); the RTL proof leaves 27 compare points of the quantizer's
`dqscale_slot` to random simulation, and compares only with scan off; four mutants
survive (`doc/verification.rst`). Known weaknesses are listed in
`doc/design_review.rst` and `doc/verification.rst`.

## Using the repository

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout with its
Python module, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, cases current, four-state reset check and its failure case, the bench at 4 lanes, `signoff --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` of grade 1000, and global placement with `signoff --early` of grade 1100 |
| `make bench-lanes4` | the testbench's twelve runs on the 4-lane build of the RTL |
| `make place` | synthesis, floorplan and placement into `build/GRADE/flow` |
| `make final gds` | clock tree, global and detailed routing, the four ECO rounds (functional, shift mode, functional again, shift mode again), final database and GDS |
| `make handoff` | GDS, LEF, netlist, functional and shift-mode Liberty at SS and FF (each with its `_min` model), SPEF, an SDC for each mode and the scan description into `build/GRADE/handoff`; `make views` copies the committed ones to `views/GRADE/` |
| `make handoff-check handoff-bad` | the LEF read back against the final database, the models of each mode against flat timing at SS and FF, and each check rejecting a bad copy of its view |
| `make scan-flush scan-flush-bad` | the chain flush on the final netlist, and its failure on a copy with one chain cut |
| `make measure measure-bad` | clock insertion and skew by mode, corner and clock, hold buffers by path class, L utilization and SLVT share of `final.odb`, `final.spef` and `final.def` in `FLOW_BUILD` (each overridable as `MEASURE_ODB`, `MEASURE_SPEF`, `MEASURE_DEF`) into `reports/measure`, and each of these scripts failing on a bad input made from those files |
| `make reset-x reset-x-bad` | the four-state reset check in Icarus, and its failure on a copy without one reset |
| `make signoff` | everything to GDS and the views, the project's own checks and `signoff run` of the grade's variant (`SIGNOFF_FLAGS=--record` writes its rows of `runs/signoff.csv`; `--release` applies the release bars, in a run of its own) |
| `make cases` | regenerates `tests/cases` from the reference model |

Every flow command takes `GRADE=1000` (1.0 GHz, the default) or `GRADE=1100` (1.1 GHz).
`build/` is created by the flow, with a folder for each grade. Each stage keeps its
database, and a stage runs again only when the content of its inputs changes. Sign-off
of grade 1100 by hand is `signoff run signoff/staurolite_tq.toml -D grade=1100 -D
clk_period_ps=909 -D design=design_1100.json`.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our SRAM models |
| `tb/` | the top-level testbench and the four-state reset testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` (clk period from the grade) and `shift.sdc` |
| `flow/` | yosys and OpenROAD stage scripts, ECO rounds included; `flow/grades/` holds each grade's period and step settings |
| `scripts/` | the project's own checks (SLVT share, L utilization, floorplan targets, scan flush, reset check, clock report) and measurements (clock insertion by mode, hold buffers by path class) |
| `signoff/` | sign-off configuration and locked limits (no pending items at release 1.0) |
| `runs/` | run table, run records with report excerpts and layout pictures, `signoff.csv` |
