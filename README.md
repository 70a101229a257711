# Staurolite-TQ

Staurolite-TQ is the transform, secondary-transform, quantization and split-decision
engine of an AVS2 encoder. For each 16x16 residual region it computes the 16x16, 8x8,
16x4 and 4x16 splits with the AVS2 integer DCT, applies the 4x4 secondary transform to
intra TUs, quantizes with the reference encoder's deadzone, estimates distortion and
rate over 4x4 coefficient groups, and sends the levels of the cheapest allowed split to
the entropy coder. It is a flat ASAP7 hard macro with an L-shaped outline, built at two
transform lanes, taking one region every 512 cycles. It comes in two speed grades of the
same RTL, outline, macro and pin placement: grade 1000 runs `clk` at 1.0 GHz and grade
1100 at 1.1 GHz (909 ps). A four-lane derivative, `staurolite_tq4`, is under way for
release 1.2 (see below).

| Grade 1000 (1.0 GHz) | Grade 1100 (1.1 GHz) |
|---|---|
| <img src="runs/r12_release/layout_1000.png" alt="Final block of grade 1000, run r12" width="340"> | <img src="runs/r12_release/layout_1100.png" alt="Final block of grade 1100, run r12" width="340"> |

Release 1.1 is commit `8c7d328` (tag `release-1.1`), signed off by run r12
(`runs/r12_release/record.rst`). For each grade, `make signoff GRADE=G
SIGNOFF_FLAGS=--record` built everything from synthesis in an empty build folder and
said **SIGNOFF PASS**, and `signoff run --release` of each grade on the release commit
said **SIGNOFF PASS** (30 passed each, the record's 22 figures among them; not
applicable: frozen, antenna, levels, faults). Nothing is open
in sign-off for either grade. Release 1.0 (commit `b72a8a5`, tag `release-1.0`, run r09,
`runs/r09_release/record.rst`) was the 1.0 GHz block before the second M8 pair of the
grid and the shift-mode models; it stays as it was released.

## Targets and results

The RTL is frozen at commit `351f6c7` and the outline at a 157.68 um box with a 63.18 um
notch (L core 19,528 um2). Every figure below comes from run r12: both grades built from
synthesis to GDS and the hand-off views with the flow of commit `0fe201e`, then signed off
with `make signoff GRADE=G SIGNOFF_FLAGS=--record` at `06e0791` (grade 1100) and
`1c52133` (grade 1000, whose inputs are the same at both) (`runs/r12_release/signoff_run_G.txt`, figures in
`runs/signoff.csv` under `staurolite_tq-1000` and `staurolite_tq-1100`). The own
measurements come from `make measure GRADE=G` on the same final databases. Function,
coverage and mutants are the same RTL and bench for both grades; sign-off runs them
again for each.

### Grade 1000 (1.0 GHz)

| Target | Specification | Measured (run r12, grade 1000) | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | +31.9 ps (func), +365.0 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func and shift: +27.6 SS, +18.4 TT, +10.1 FF | sign-off `slack` |
| Register clock 250 MHz, scan shift 200 MHz | slack >= 0 | met | sign-off `slack` |
| Port budgets | residual 450 ps, ready 400 ps, level 350 ps, register port 2.0 ns | met, counted from the register nearest the mean clock arrival; the models of both modes agree with flat timing within 5 ps at SS and FF | sign-off `sdc`, `slack`; `make liberty-check` |
| Clocks | sharp edges, port registers near the mean | pass; clock pin slew 30.3 ps at TT; clk insertion 291.3 ps mean at SS, 175.7 ps at FF, skew 80.2 / 58.7 ps; port registers within 30 ps (worst +26.6 ps); SRAM clocks 20.7 to 33.1 ps before the mean at FF | sign-off `clocks`, `make measure` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | <= 512 cycles a region at 2 lanes (256 at 4) | 512 (1.95 million regions a second) | bench `test=workload` |
| Latency, last residual to first level | <= 720 cycles at 2 lanes (360 at 4) | 670 (670 ns) | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on the RTL (and 12 of 12 at 4 lanes), and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv`); synthesized equal to the RTL (`rtl`, 7 of 7 items; 27 of 25,218 compare points by 20,000 random cycles, not proof) | sign-off `equiv`, `rtl` |
| Cells | about 48,000 (limit 96,000) | 54,761 synthesized, 14% over the estimate; 53,983 placed | sign-off `size`, `placement` |
| Hold buffers |  | 1,085 in the final database (167 at SRAM inputs, 60 on scan links, 249 reg-reg, 609 at ports) | `make measure` |
| SLVT share | <= 32% of cells | 0.3% of 53,983 cells | `scripts/slvt_share.py` |
| Starting utilization | 54% | 54.0% of the L core at freeze; 58.0% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail | VDD 1.49%, VSS 1.47% at 77.1 mW | sign-off `ir` |
| Power | reported | 77.1 mW on the sustained workload at TT | sign-off `power` |
| DRC, LVS | kit decks | pass (DRC on 52 of 256 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.4%, branches 98.1%; mutants 90% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models | built by `make handoff GRADE=1000`, functional and shift-mode models at SS and FF; LEF and models checked against the database (`make handoff-check`, 8 of 8 bad views rejected); committed views equal the rebuilt ones (`rebuilt`, 12 of 12) | `views/1000/`, `doc/integration.rst` |

### Grade 1100 (1.1 GHz)

| Target | Specification | Measured (run r12, grade 1100) | Source |
|---|---|---|---|
| Setup at SS, 1.1 GHz (909 ps), 5% OCV, 30 ps | slack >= 0 | +13.4 ps (func), +431.4 ps (shift) | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func and shift: +25.6 SS, +17.2 TT, +10.1 FF | sign-off `slack` |
| Register clock 250 MHz, scan shift 200 MHz | slack >= 0 | met | sign-off `slack` |
| Port budgets | residual 450 ps, ready 400 ps, level 350 ps, register port 2.0 ns | met, counted from the register nearest the mean clock arrival; the models of both modes agree with flat timing within 5 ps at SS and FF | sign-off `sdc`, `slack`; `make liberty-check` |
| Clocks | sharp edges, port registers near the mean | pass; clock pin slew 29.7 ps at TT; clk insertion 291.7 ps mean at SS, 175.1 ps at FF, skew 96.3 / 68.8 ps; port registers within 30 ps (worst +26.8 ps); SRAM clocks 20.0 to 33.9 ps before the mean at FF | sign-off `clocks`, `make measure` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | <= 512 cycles a region at 2 lanes (256 at 4) | 512 (2.15 million regions a second) | bench `test=workload` |
| Latency, last residual to first level | <= 720 cycles at 2 lanes (360 at 4) | 670 (609 ns) | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on the RTL (and 12 of 12 at 4 lanes), and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv`); synthesized equal to the RTL (`rtl`, 7 of 7 items; 27 of 25,218 compare points by 20,000 random cycles, not proof) | sign-off `equiv`, `rtl` |
| Cells | about 48,000 (limit 96,000) | 54,761 synthesized, 14% over the estimate; 54,449 placed | sign-off `size`, `placement` |
| Hold buffers |  | 1,073 in the final database (81 at SRAM inputs, 57 on scan links, 311 reg-reg, 624 at ports) | `make measure` |
| SLVT share | <= 32% of cells | 1.9% of 54,449 cells | `scripts/slvt_share.py` |
| Starting utilization | 54% | 54.0% of the L core at freeze; 58.3% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail | VDD 1.83%, VSS 1.58% at 82.9 mW (at most release 1.0's 2.08% and 1.79%) | sign-off `ir` |
| Power | reported | 82.9 mW on the sustained workload at TT | sign-off `power` |
| DRC, LVS | kit decks | pass (DRC on 52 of 256 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.4%, branches 98.1%; mutants 90% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models | built by `make handoff GRADE=1100`, functional and shift-mode models at SS and FF; LEF and models checked against the database (`make handoff-check`, 8 of 8 bad views rejected); committed views equal the rebuilt ones (`rebuilt`, 12 of 12) | `views/1100/`, `doc/integration.rst` |

## Status

Both grades signed off (run r12). Each `make signoff` said SIGNOFF PASS (28 passed for
grade 1000, whose checkout had no lock folder beside it, and 29 for grade 1100), each
`signoff run --release` on the release commit said SIGNOFF PASS (30 passed, lock
included), and the list of pending items is empty. How the release was run, step by step, is in
`runs/r12_release/record.rst`.

Closed: specification at two lanes with its review (R14 to R27), reference model, RTL
(frozen at two lanes; the 4-lane build stays legal), testbench with phase sweeps,
coverage and mutants, constraints for both modes and both grades, floorplan, placement
with the SLVT step, clock tree, routing, four ECO rounds that run unattended past
DRT-1231, the final databases and GDS, the RTL proof, the hand-off views of both grades
with their checks (shift-mode models included), and the integration notes for both
grades (from run r12).

Open for the four-lane derivative: sign-off (run r14, a first full pass from run r13's
global route, says SIGNOFF FAIL on the `reg_clk` slew at two synchronizer pins, the
views not yet committed at the time, and no record row), the view checks on its views,
a clean-checkout run and release 1.2. Closed for it at run r13: synthesis, the frozen
outline, floorplan, lane guidance, placement, clock tree and global route at its
targets, its function checks, and its review rows R28 to R32.

Open for the block, none of them a sign-off item: the cell count is 14% over the plan's estimate of
48,000 (the limit is 96,000); the RTL proof leaves 27 compare points of the quantizer's
`dqscale_slot` to random simulation, and compares only with scan off; four mutants
survive (`doc/verification.rst`). The shift models are characterized with `scan_en`
free, so they also carry the functional paths into the scan flip-flops' D inputs, which
only makes them more pessimistic (`doc/integration.rst`). Known weaknesses are listed in
`doc/design_review.rst` and `doc/verification.rst`.

## Four-lane derivative (open)

`staurolite_tq4` is the same frozen RTL built with four transform lanes
(`design_tq4.json`, `TQ_LANES=4`) behind the same pins, at 1.0 GHz, taking one region
every 256 cycles. It has its own L outline, floorplan and lane guidance
(`flow/staurolite_tq4/`), sign-off configuration (`signoff/staurolite_tq4.toml`, variant
`staurolite_tq4-1000`) and locked limits, and `make LEVEL=staurolite_tq4` builds it. The
block's stage inputs are unchanged. It is open: run r13 took it through global route, and
closure, views and release follow as release 1.2. Every figure below is from run r13, a
clean clone of `d9a4cab` (`runs/r13_tq4_place/record.rst`), with the function checks on
`85ab572` plus the derivative's then uncommitted configuration.

| Target | Specification | Run r13 |
|---|---|---|
| Outline | L, notch 40% at the northeast, 54% starting utilization | 180.63 um box, 72.36 um notch, L core 25,849 um2 (54.1%), bounding box 32,627 um2 (frozen) |
| Cells | planned 96,000 | 81,467 after synthesis |
| Setup at SS, global route | at least 0 ps after repair | +1.1 ps (-44.0 ps before repair) |
| Hold at FF, global route | repairable | +10.0 ps with 175 hold buffers |
| Global-route overflow | none | 0 |
| Static drop (estimate at 87.0 mW) | at most 2.08% VDD, 1.79% VSS | 1.73% / 1.51% |
| SLVT | at most 32% of cells | 0.8% of 79,670 |
| Region period, latency | 256 cycles, 360 cycles | 256, 325 (bench) |
| Function | bench, coverage, mutants | PASS; lines 99.5%, branches 98.3%, mutants 28 of 30 and 19 of 20 |

<img src="runs/r13_tq4_place/layout_place.png" alt="Placed derivative, run r13" width="340">

Run r14 (`runs/r14_tq4_first/record.rst`) routed run r13's database in the working
checkout with the flow of `d9a4cab`, ran the four ECO rounds and one sign-off run
without `--record`: setup +20.6 ps at SS, hold +10.0 ps at FF in both modes, drop 1.58%
on VDD and 1.39% on VSS at 86.1 mW, drc and lvs pass, SLVT 0.8%. SIGNOFF FAIL on clock
slew (110.99 ps at TT against 60 on `u_reg_if.u_req_sync.first_stage` and one more
`reg_clk` pin), `rebuilt` and `record`. The views in `views/staurolite_tq4/1000` come
from run r14 and are named `staurolite_tq4`. Their own checks were not run on them.

<img src="runs/r14_tq4_first/layout_final.png" alt="Routed derivative, run r14" width="340">

## Integration

`doc/integration.rst` holds the integration notes, with the tables of each grade:
views, outline and pins, the power grid and the static drop with the chip's share of
the 3% limit, clocks, port budgets, resets, scan, orientation, throughput and latency.
In short:

| | Grade 1000 | Grade 1100 |
|---|---|---|
| Views | `views/1000/` | `views/1100/` |
| `clk` | 1.0 GHz | 1.1 GHz (909 ps) |
| Static drop of the block (VDD / VSS), run r12 | 1.49% / 1.47% | 1.83% / 1.58% |
| Left to the chip grid of the 3% | 1.51% / 1.53% | 1.17% / 1.42% |
| clk insertion, mean at SS / FF, run r12 | 291.3 / 175.7 ps | 291.7 / 175.1 ps |
| Four instances, regions a second (8K60 luma needs 7.78 million) | 7.81 million (0.5% to spare) | 8.59 million (10.5% to spare) |

Both grades have the same pins, port budgets (in ps), register clock, scan shift and
orientations. The chip times functional mode with `staurolite_tq_{ss,ff}.lib` and their
`_min` models, and scan shift with `staurolite_tq_shift_{ss,ff}.lib`, their `_min`
models and `staurolite_tq_shift.sdc`.

## Using the repository

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout with its
Python module, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, cases current, four-state reset check and its failure case, `signoff --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` of grade 1000, global placement with `signoff --early` of grade 1100, and beside them the derivative's `signoff --only lock,design,bench`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` (571 s on a clean clone of `86e6ec6`) |
| `make path-readout drop-estimate unit-map` | at global route: the derivative's named paths with slack and skew, the static-drop estimate at `DROP_POWER_MW` (default 87.0), and the placement picture by unit and lane |
| `make place` | synthesis, floorplan and placement into `build/GRADE/flow` |
| `make final gds` | clock tree, global and detailed routing, the four ECO rounds (functional, shift mode, functional again, shift mode again), final database and GDS |
| `make handoff` | GDS, LEF, netlist, functional and shift-mode Liberty at SS and FF (each with its `_min` model), SPEF, an SDC for each mode and the scan description into `build/GRADE/handoff`; `make views` copies the committed ones to `views/GRADE/` |
| `make handoff-check handoff-bad` | the LEF read back against the final database, the models of each mode against flat timing at SS and FF, and each check rejecting a bad copy of its view |
| `make scan-flush scan-flush-bad` | the chain flush on the final netlist, and its failure on a copy with one chain cut |
| `make measure measure-bad` | clock insertion and skew by mode, corner and clock, hold buffers by path class, L utilization and SLVT share of `final.odb`, `final.spef` and `final.def` in `FLOW_BUILD` (each overridable as `MEASURE_ODB`, `MEASURE_SPEF`, `MEASURE_DEF`) into `reports/measure`, and each of these scripts failing on a bad input made from those files |
| `make reset-x reset-x-bad` | the four-state reset check in Icarus, and its failure on a copy without one reset |
| `make signoff` | everything to GDS and the views, the project's own checks and `signoff run` of the grade's variant (`SIGNOFF_FLAGS=--record` writes its rows of `runs/signoff.csv`; `--release` applies the release bars, in a run of its own) |
| `make integration-figures` | the tables of `doc/integration/GRADE/` from the hand-off views and the sign-off report (`RUN="run rNN final database"` names the run) |
| `make cases` | regenerates `tests/cases` from the reference model |

Every flow command takes `GRADE=1000` (1.0 GHz, the default) or `GRADE=1100` (1.1 GHz),
and `LEVEL=staurolite_tq4` for the four-lane derivative (grade 1000 only, built into
`build/staurolite_tq4/1000`).
`build/` is created by the flow, with a folder for each grade. Each stage keeps its
database, and a stage runs again only when the content of its inputs changes. Sign-off
of a grade by hand is `signoff run signoff/staurolite_tq.toml -D grade=1100 -D
clk_period_ps=909 -D design=design_1100.json` (grade 1000 needs no `-D`), and the
release bars are that command with `--release`.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes (tables by grade in `doc/integration/GRADE/`), verification, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the top-level testbench and the four-state reset testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` (clk period from the grade) and `shift.sdc` |
| `flow/` | yosys and OpenROAD stage scripts, ECO rounds included; `flow/grades/` holds each grade's period and step settings, `flow/staurolite_tq4/` the derivative's outline, SRAM places, lane guidance and placement |
| `scripts/` | the project's own checks (SLVT share, L utilization, floorplan targets, scan flush, reset check, clock report) and measurements (clock insertion by mode, hold buffers by path class, the derivative's named paths and static-drop estimate at global route, placement by unit) |
| `signoff/` | sign-off configurations of the block (the grade as a variant) and of the derivative, and their locked limits (no pending items) |
| `views/` | hand-off views of each grade, `views/1000/` and `views/1100/` |
| `design.json`, `design_1100.json` | the design descriptions of the two grades (`target_ns` 1.0 and 0.909) |
| `runs/` | run table, run records with report excerpts and layout pictures, `signoff.csv` |
