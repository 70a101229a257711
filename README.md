# Staurolite-TQ

Staurolite-TQ is the transform, secondary-transform, quantization and split-decision
engine of an AVS2 encoder. For each 16x16 residual region it computes the 16x16, 8x8,
16x4 and 4x16 splits with the AVS2 integer DCT, applies the 4x4 secondary transform to
intra TUs, quantizes with the reference encoder's deadzone, estimates distortion and
rate over 4x4 coefficient groups, and sends the levels of the cheapest allowed split to
the entropy coder. It is a flat ASAP7 hard macro with an L-shaped outline, built at two
transform lanes, taking one region every 512 cycles. It comes in two speed grades of the
same RTL, outline, macro and pin placement: grade 1000 runs `clk` at 1.0 GHz and grade
1100 at 1.1 GHz (909 ps). A four-lane derivative, `staurolite_tq4`, is the same RTL
built with four lanes behind the same pins, on a larger L, at 1.0 GHz, taking one region
every 256 cycles.

| Block, grade 1000 (1.0 GHz) | Block, grade 1100 (1.1 GHz) | Derivative `staurolite_tq4` (1.0 GHz) |
|---|---|---|
| <img src="runs/r12_release/layout_1000.png" alt="Final block of grade 1000, run r12" width="260"> | <img src="runs/r12_release/layout_1100.png" alt="Final block of grade 1100, run r12" width="260"> | <img src="runs/r15_tq4_release/layout_final.png" alt="Final derivative, run r15" width="300"> |

## Current state (run r16, commits `6a8805a` to `d0e7884`)

The RTL changed at `6a8805a`: the register port no longer takes a request first seen
at the edge at which the `reg_clk` domain enters reset (review row R35). Run r16
(`runs/r16_reset_fix/record.rst`) rebuilt all three levels from synthesis with it.

- Block, both grades: `make signoff GRADE=G SIGNOFF_FLAGS=--record` on the views of
  `d0e7884` says **SIGNOFF OPEN** (28 passed), open only on the deferred goal
  `logic_energy_per_cycle_pj` (59.1 pJ at grade 1000 and 59.0 at grade 1100, against at
  most 53.2; `signoff/pending`). Setup +37.9 ps (1000) and +12.2 ps (1100) at SS, hold
  +10.0 / +10.1 ps at FF, drop 1.49% / 1.64% at 77.1 / 82.9 mW. Views in `views/1000`
  and `views/1100` and the rows of `runs/signoff.csv` are from this run.
- Derivative: its new final database, after a threshold-voltage ECO on the routed
  database (`make eco5`, `a0f3b3e`), passes sign-off `slack` (+22.4 ps setup, +10.0 ps
  hold). Its views, view checks and a full sign-off run were **not** made at the new
  RTL, so `views/staurolite_tq4/1000` and its `runs/signoff.csv` rows are still run r15's,
  built from the RTL before the fix. It is not signed off at the current RTL.
- Open with a `tool:` reason: sign-off's design check allows twelve bench runs, and the
  bench has thirteen, so `reset_reg_fields` runs as an `[[extra_bench]]` (coverage and
  mutants only, not at a release) and in the project's own `make bench-extra` (PASS at
  two lanes with 1.0 and 0.909 ns and at four lanes; `make bench-extra-bad` fails on the
  unfixed RTL, as it must).
- No release was made after release 1.2, and no `--release` run was made at r16.
- Static drop: each level's configuration bars sign-off's `ir_drop_pct` by a goal: at
  most 2.08% on either rail for the block (the chip grid keeps at least 0.92% of the 3%)
  and 1.79% for the derivative (at least 1.21%).

The sections below describe releases 1.1 and 1.2 and give their figures, with the run
that made each.

## Releases

Release 1.2 adds the derivative. Run r15 (`runs/r15_tq4_release/record.rst`) built it
from synthesis in a clean clone with an empty build folder, and its `make signoff
LEVEL=staurolite_tq4 SIGNOFF_FLAGS=--record` said **SIGNOFF PASS**. The same run
rebuilt both grades of the block from synthesis, and each said **SIGNOFF PASS** with
its views of release 1.1 unchanged. Release 1.2 is commit `8901a9f` (tag `release-1.2`).
On it, `signoff run --release` of the derivative said **SIGNOFF PASS** (30 passed, the
record's 22 figures among them), and a sign-off run of each block grade said **SIGNOFF
PASS** (30 passed each). Release 1.1 is commit `8c7d328` (tag `release-1.1`, run r12,
`runs/r12_release/record.rst`), and release 1.0 is commit `b72a8a5` (tag `release-1.0`,
run r09). Each stays as it was released.

## Targets and results

The RTL of releases 1.0 to 1.2 is that of commit `351f6c7`; the current RTL is `6a8805a` (above). The block's outline is a 157.68 um box with a
63.18 um notch (L core 19,528 um2). The block's figures below come from run r12: both
grades built from synthesis to GDS and the hand-off views with the flow of commit
`0fe201e`, then signed off with `make signoff GRADE=G SIGNOFF_FLAGS=--record` at
`06e0791` (grade 1100) and `1c52133` (grade 1000, whose inputs are the same at both)
(`runs/r12_release/signoff_run_G.txt`). Run r15 rebuilt both grades from synthesis at
`34ad8fd` and signed them off again with `make signoff GRADE=G SIGNOFF_FLAGS=--record` at
`9b08fcd`, which wrote the same figures into `runs/signoff.csv` (rows
`staurolite_tq-1000` and `staurolite_tq-1100`, `runs/r15_tq4_release/record.rst`). The own measurements come from
`make measure GRADE=G` on the same final databases. Function, coverage and mutants are
the same RTL and bench for both grades, and sign-off runs them again for each.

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
| Static IR drop | <= 3% per rail; sign-off goal `ir_drop_pct` at most 2.08% on either rail | VDD 1.83%, VSS 1.58% at 82.9 mW (run r16: 1.64% / 1.58%) | sign-off `ir`, `goals` |
| Power | reported | 82.9 mW on the sustained workload at TT | sign-off `power` |
| DRC, LVS | kit decks | pass (DRC on 52 of 256 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.4%, branches 98.1%; mutants 90% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models | built by `make handoff GRADE=1100`, functional and shift-mode models at SS and FF; LEF and models checked against the database (`make handoff-check`, 8 of 8 bad views rejected); committed views equal the rebuilt ones (`rebuilt`, 12 of 12) | `views/1100/`, `doc/integration.rst` |

### Four-lane derivative `staurolite_tq4` (1.0 GHz)

Every figure comes from run r15: a clean clone of `34ad8fd`, fast-forwarded to the
derivative's clock-tree fix `b0f265f` before its tree step, built from synthesis in an
empty build folder and signed off with `make signoff LEVEL=staurolite_tq4` and then
`SIGNOFF_FLAGS=--record` on `9b08fcd`, which holds its views
(`runs/r15_tq4_release/record.rst`, figures in `runs/signoff.csv` under
`staurolite_tq4-1000`). The named paths come from `make path-readout-final` and the
own measurements from `make measure LEVEL=staurolite_tq4`, both on the same final
database.

| Target | Specification | Measured (run r15) | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | +23.8 ps (func), +461.3 ps (shift); +239.8 / +283.7 ps at TT / FF | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func and shift: +32.4 SS, +18.4 TT, +10.0 FF | sign-off `slack` |
| Register clock 250 MHz, scan shift 200 MHz | slack >= 0 | met | sign-off `slack` |
| Port budgets | the block's | met, counted from the register nearest the mean clock arrival; the models of both modes agree with flat timing within 5 ps at SS and FF | sign-off `sdc`, `slack`; `make liberty-check` |
| Named paths | slack >= 0 | qscale and dqscale into the four quantizer lanes +317.6 to +375.8 ps; lambda into its slots +355.2, slots into the cost +130.5; horizontal select into the four secondary lanes +38.8 to +68.8; `lvl_ready` into the eight stall registers +146.8 to +191.0; stall registers into their clock-gate enables +509.0 to +686.5 and into the SRAM enables +473.9 or more | `make path-readout-final` |
| Clocks | sharp edges, port registers near the mean | pass; clock pin slew 34.3 ps at TT (111 ps in run r14, review row R33); clk insertion 305.7 ps mean at SS, 180.2 ps at FF, skew 97.3 / 70.5 ps; port registers within 30 ps (worst +27.9 ps); SRAM clocks 40.1 to 68.3 ps before the mean at SS and 22.5 to 37.8 at FF, costing no setup into the SRAMs (+240.2 ps or more) or hold out of them (+126.5 ps or more, FF) | sign-off `clocks`, `make measure`, `make path-readout-final` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | 256 cycles a region at 4 lanes | 256 (3.91 million regions a second) | bench, sign-off `goals` |
| Latency, last residual to first level | <= 360 cycles at 4 lanes | 325 (325 ns) | bench, sign-off `goals` |
| Bit-exact to the reference model | every beat | bench runs at four lanes on the RTL, and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv`); synthesized equal to the RTL (`rtl`, 7 of 7 items; 49 of 31,701 compare points by 20,000 random cycles, not proof) | sign-off `equiv`, `rtl` |
| Cells | planned 96,000 | 81,459 synthesized; 80,152 placed | sign-off `size`, `placement` |
| Hold buffers |  | 1,271 in the final database (80 at SRAM inputs, 72 on scan links, 477 reg-reg, 642 at ports) | `make measure` |
| SLVT share | <= 32% of cells | 1.0% of 80,152 cells | `scripts/slvt_share.py` |
| Die area | <= 32,627.2 um2 | 32,627.2 um2 (180.63 um box, 72.36 um notch) | sign-off `goals` |
| Starting utilization | 54% | 54.1% of the L core at freeze; 57.5% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail; sign-off goal `ir_drop_pct` at most 1.79% on either rail (held from run r16 on; r15's figures meet it) | VDD 1.58%, VSS 1.39% at 86.1 mW (estimate at global route in run r13: 1.73% / 1.51% at 87.0 mW) | sign-off `ir` |
| Power | reported | 86.1 mW on the sustained workload at TT (run r04's estimate 87.0 mW) | sign-off `power` |
| DRC, LVS | kit decks | pass (DRC on 73 of 361 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.5%, branches 98.3%; mutants 93.3% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models, named `staurolite_tq4` | built by `make handoff LEVEL=staurolite_tq4`; LEF and models of both modes checked against the database (`make handoff-check`), 8 of 8 bad views rejected (`make handoff-bad`); committed views equal the rebuilt ones (`rebuilt`) | `views/staurolite_tq4/1000/`, `doc/integration.rst` |

## Status

Release 1.2 (commit `8901a9f`) signed off both grades of the block and the derivative, at
the RTL before `6a8805a`. At the current RTL (run r16): both block grades say SIGNOFF
OPEN with `--record`, open only on the deferred energy goal; the derivative has passed
sign-off `slack` only and is not signed off. `signoff/pending` holds two rows: the
energy goal (deferred) and the thirteenth bench run (`tool:`). How release 1.2 was run
is in `runs/r15_tq4_release/record.rst`, and run r16 in `runs/r16_reset_fix/record.rst`.

Closed: specification at two lanes with its review (R14 to R34), reference model, RTL
(frozen at two lanes; the four-lane build is the derivative), testbench with phase
sweeps, coverage and mutants, constraints for both modes and both grades, floorplan,
placement with the SLVT step, clock tree, routing, four ECO rounds that run unattended
past DRT-1231, the final databases and GDS, the RTL proof, the hand-off views of both
grades and of the derivative with their checks (shift-mode models included), and the
integration notes for all three. For the derivative: its outline, lane guidance, the
repeaters to far clock sinks (R33), the named paths at sign-off and the SRAM clock
offset (R34).

Open, none of them a sign-off item: the block's cell count is 14% over the plan's
estimate of 48,000 (the limit is 96,000); the RTL proof leaves compare points of the
quantizer's `dqscale_slot` to random simulation (27 of 25,218 in the block, 49 of 31,701
in the derivative) and compares only with scan off; mutants survive (four in the
block's runs, three in the derivative's: 21, 28 and 97, `doc/verification.rst`). The
shift models are characterized with `scan_en` free, so they also carry the functional
paths into the scan flip-flops' D inputs, which only makes them more pessimistic
(`doc/integration.rst`). The derivative's floorplan, SRAM-placement and placement
scripts repeat parts of the block's, which stay as released, and its tree step wraps the
block's (`doc/plan.rst`). Known
weaknesses are listed in `doc/design_review.rst` and `doc/verification.rst`.

## Integration

`doc/integration.rst` holds the integration notes, with the tables of each grade:
views, outline and pins, the power grid and the static drop with the chip's share of
the 3% limit, clocks, port budgets, resets, scan, orientation, throughput and latency.
In short:

| | Grade 1000 | Grade 1100 | Derivative `staurolite_tq4` |
|---|---|---|---|
| Views | `views/1000/` | `views/1100/` | `views/staurolite_tq4/1000/` |
| `clk` | 1.0 GHz | 1.1 GHz (909 ps) | 1.0 GHz |
| Box, notch | 157.68 um, 63.18 um | 157.68 um, 63.18 um | 180.63 um, 72.36 um |
| Static drop of the block (VDD / VSS) | 1.49% / 1.47% (r12) | 1.83% / 1.58% (r12) | 1.58% / 1.39% (r15) |
| Left to the chip grid of the 3%, held by sign-off | at least 0.92% | at least 0.92% | at least 1.21% |
| clk insertion, mean at SS / FF | 291.3 / 175.7 ps (r12) | 291.7 / 175.1 ps (r12) | 305.7 / 180.2 ps (r15) |
| Power on the sustained workload | 77.1 mW (r12) | 82.9 mW (r12) | 86.1 mW (r15) |
| Regions a second, one instance | 1.95 million | 2.15 million | 3.91 million |
| Instances for 8K60 luma (7.78 million regions a second) | 4 (0.5% to spare) | 4 (10.5% to spare) | 2 (0.5% to spare) |

All three have the same pins, port budgets (in ps), register clock and scan shift, and
both grades the same orientations. The chip times functional mode with
`staurolite_tq_{ss,ff}.lib` and their `_min` models, and scan shift with
`staurolite_tq_shift_{ss,ff}.lib`, their `_min` models and `staurolite_tq_shift.sdc`.
The derivative's views carry the name `staurolite_tq4` in place of `staurolite_tq`, in
the file names and inside them.

## Using the repository

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout with its
Python module, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, cases current, four-state reset check and its failure case, `signoff --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` of grade 1000, global placement with `signoff --early` of grade 1100, and beside them the derivative's `signoff --only lock,design,bench`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` and `make bench-extra bench-extra-bad` (the steps before those two: 666 s on a clean clone of `71ee85f` with an empty HOME, 14 passed, 0 failed; CI with the two new steps was not run before this landing) |
| `make path-readout drop-estimate unit-map` | at global route: the derivative's named paths with slack and skew, the static-drop estimate at `DROP_POWER_MW` (default 87.0), and the placement picture by unit and lane |
| `make path-readout-final` | the same named paths, with the paths into and out of each SRAM, on the final database with its SPEF |
| `make place` | synthesis, floorplan and placement into `build/GRADE/flow` |
| `make final gds` | clock tree, global and detailed routing, the four ECO rounds (functional, shift mode, functional again, shift mode again), final database and GDS |
| `make handoff` | GDS, LEF, netlist, functional and shift-mode Liberty at SS and FF (each with its `_min` model), SPEF, an SDC for each mode and the scan description into `build/GRADE/handoff`; `make views` copies the committed ones to `views/GRADE/` |
| `make handoff-check handoff-bad` | the LEF read back against the final database, the models of each mode against flat timing at SS and FF, and each check rejecting a bad copy of its view |
| `make scan-flush scan-flush-bad` | the chain flush on the final netlist, and its failure on a copy with one chain cut |
| `make measure measure-bad` | clock insertion and skew by mode, corner and clock, hold buffers by path class, L utilization and SLVT share of `final.odb`, `final.spef` and `final.def` in `FLOW_BUILD` (each overridable as `MEASURE_ODB`, `MEASURE_SPEF`, `MEASURE_DEF`) into `reports/measure`, and each of these scripts failing on a bad input made from those files |
| `make bench-extra bench-extra-bad` | the bench's runs beyond sign-off's twelve (`[[extra_bench]]`, today `reset_reg_fields`) at two lanes with `clk` at 1.0 and 0.909 ns and at four lanes, and their failure on a copy with the old register-port reset |
| `make eco5 LEVEL=staurolite_tq4` | the derivative's threshold-voltage ECO on round 4's routed database, read by its final stage |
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
| `scripts/` | the project's own checks (SLVT share, L utilization, floorplan targets, scan flush, reset check, clock report) and measurements (clock insertion by mode, hold buffers by path class, the derivative's named paths and static-drop estimate at global route, placement by unit), and the worst-path excerpts of the run records (`path_excerpt.py`) |
| `signoff/` | sign-off configurations of the block (the grade as a variant) and of the derivative, and their locked limits (no pending items) |
| `views/` | hand-off views of each grade, `views/1000/` and `views/1100/`, and of the derivative, `views/staurolite_tq4/1000/` |
| `design.json`, `design_1100.json` | the design descriptions of the two grades (`target_ns` 1.0 and 0.909) |
| `runs/` | run table, run records with report excerpts and layout pictures, `signoff.csv` |
