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
| <img src="runs/r16_reset_fix/layout_1000.png" alt="Final block of grade 1000, runs r16 and r17" width="260"> | <img src="runs/r16_reset_fix/layout_1100.png" alt="Final block of grade 1100, runs r16 and r17" width="260"> | <img src="runs/r17_rebuild/layout_tq4.png" alt="Final derivative, run r17" width="300"> |

## Status

Run r18 (`runs/r18_reset_reg/record.rst`) signed every level off at `de2432f` with
`make signoff`, on the final databases of run r17 (built at `e8931ab`, RTL of
`6a8805a`). The bench has twelve runs. `reset_reg` holds the register-port field rounds
(review row R35) as its second part, so sign-off's `bench` runs them on the RTL and its
`gatesim` on the synthesized and final netlists, at every level.

| Level | Sign-off (run r18) | Commit of the run |
|---|---|---|
| Block, grade 1000 | **SIGNOFF OPEN**, 29 passed, open only on the deferred goal `logic_energy_per_cycle_pj` (59.1 pJ, at most 53.2) | `de2432f` |
| Block, grade 1100 | **SIGNOFF OPEN**, 29 passed, open only on the same goal (59.0 pJ) | `de2432f` |
| Derivative `staurolite_tq4` | **SIGNOFF PASS**, 30 passed; `signoff run --release`: **SIGNOFF PASS**, 30 passed | `de2432f` |

The block is therefore **not signed off**: the energy goal is deferred to a
power-recovery step and is the one row of `signoff/pending`. Its views are built and
checked like the derivative's and go to integration as they are.

Release 1.3 is commit `731ef32`, with the sign-off inputs of `c07df84` (run r17). Since
then `de2432f` has changed the bench, the sign-off configurations, `signoff/pending`,
the Makefile and the CI script, and removed `scripts/bench_extra`; the layouts and
views are release 1.3's.

Each level's configuration bars sign-off's `ir_drop_pct` by a goal, at most 2.08% on
either rail for the block and 1.79% for the derivative, so the chip grid keeps at least
0.92% and 1.21% of the 3% limit.

Closed: specification at two lanes with its review (R14 to R36), reference model, RTL
(frozen at two lanes; the four-lane build is the derivative), testbench with phase
sweeps, coverage and mutants, constraints for both modes and both grades, floorplan,
placement with the SLVT step, clock tree, routing, four ECO rounds that run unattended
past DRT-1231, the derivative's threshold-voltage ECO on the routed database, the final
databases and GDS, the RTL proof, the hand-off views of both grades and of the
derivative with their checks (shift-mode models included), and the integration notes
for all three.

Open: the energy goal above. None of the following is a
sign-off item. The block's cell count is 14% over the plan's estimate of 48,000 (the
limit is 96,000). The RTL proof leaves compare points of the quantizer's `dqscale_slot`
to random simulation (27 of 25,218 at grade 1000, 26 of 25,219 at grade 1100 and 49 of
31,701 in the derivative) and compares only with scan off. Mutants survive (four in each
block grade's runs and three in the derivative's, `doc/verification.rst`). The shift
models are characterized with `scan_en` free, so they also carry the functional paths
into the scan flip-flops' D inputs, which only makes them more pessimistic
(`doc/integration.rst`). The derivative's floorplan, SRAM-placement and placement
scripts repeat parts of the block's, and its tree step wraps the block's
(`doc/plan.rst`). Known weaknesses are listed in `doc/design_review.rst` and
`doc/verification.rst`.

Earlier releases stay as they were released: 1.2 (`8901a9f`, run r15, the derivative
added), 1.1 (`8c7d328`, run r12) and 1.0 (`b72a8a5`, run r09). Their RTL is that of `351f6c7`.

## Targets and results

Every figure below comes from run r17: the final databases built at `e8931ab` (RTL of
`6a8805a`, flow of `a0f3b3e`) and their sign-off runs with `--record` (`runs/signoff.csv`,
`runs/r17_rebuild/signoff_run_*.txt`). Run r18's sign-off of the same databases at
`de2432f` gave the same figures (`runs/r18_reset_reg/signoff_run_*.txt`). The own measurements come from `make measure`
and the derivative's named paths from `make path-readout-final`, both on the same final
databases. The block's outline is a 157.68 um box with a 63.18 um notch (L core 19,528
um2). The block's databases are the same as run r16's (same layout pictures and views,
bar a 0.1 fs difference in two Liberty tables). Function, coverage and mutants are the
same RTL and bench for both grades, and sign-off runs them again for each.

### Grade 1000 (1.0 GHz)

| Target | Specification | Measured (run r17, grade 1000) | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | +37.9 ps (func), +452.8 ps (shift); func +219.5 / +308.2 ps at TT / FF | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func and shift: +27.5 SS, +17.8 TT, +10.0 FF | sign-off `slack` |
| Register clock 250 MHz, scan shift 200 MHz | slack >= 0 | met | sign-off `slack` |
| Port budgets | residual 450 ps, ready 400 ps, level 350 ps, register port 2.0 ns | met, counted from the register nearest the mean clock arrival; the models of both modes agree with flat timing within 5 ps at SS and FF | sign-off `sdc`, `slack`; `make liberty-check` |
| Clocks | sharp edges, port registers near the mean | pass; clock pin slew 31.6 ps at TT; clk insertion 288.4 ps mean at SS, 173.7 ps at FF, skew 103.7 / 75.9 ps; port registers within 30 ps (worst +21.4 ps); SRAM clocks 38.3 to 66.2 ps before the mean at SS and 23.3 to 39.7 at FF | sign-off `clocks`, `make measure` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | <= 512 cycles a region at 2 lanes (256 at 4) | 512 (1.95 million regions a second) | bench `test=workload` |
| Latency, last residual to first level | <= 720 cycles at 2 lanes (360 at 4) | 670 (670 ns) | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on the RTL (and 12 of 12 at 4 lanes), and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv`); synthesized equal to the RTL (`rtl`, 7 of 7 items; 27 of 25,218 compare points by 20,000 random cycles, not proof) | sign-off `equiv`, `rtl` |
| Cells | about 48,000 (limit 96,000) | 54,763 synthesized, 14% over the estimate; 53,996 placed | sign-off `size`, `placement` |
| Hold buffers |  | 1,109 in the final database (62 at SRAM inputs, 51 on scan links, 462 reg-reg, 534 at ports) | `make measure` |
| SLVT share | <= 32% of cells | 0.5% of 53,996 cells | `scripts/slvt_share.py` |
| Starting utilization | 54% | 54.1% of the L core at freeze; 58.1% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail; goal `ir_drop_pct` at most 2.08% | VDD 1.49%, VSS 1.47% at 77.1 mW | sign-off `ir`, `goals` |
| Power | reported | 77.1 mW on the sustained workload at TT | sign-off `power` |
| Energy | goal `logic_energy_per_cycle_pj` at most 53.2 pJ a cycle | 59.1 pJ, **open** (deferred, `signoff/pending`) | sign-off `goals` |
| DRC, LVS | kit decks | pass (DRC on 52 of 256 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.4%, branches 98.1%; mutants 90% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models | built by `make handoff GRADE=1000`, functional and shift-mode models at SS and FF; LEF and models checked against the database (`make handoff-check`, 8 of 8 bad views rejected); committed views equal the rebuilt ones (`rebuilt`, 12 of 12) | `views/1000/`, `doc/integration.rst` |

### Grade 1100 (1.1 GHz)

| Target | Specification | Measured (run r17, grade 1100) | Source |
|---|---|---|---|
| Setup at SS, 1.1 GHz (909 ps), 5% OCV, 30 ps | slack >= 0 | +12.2 ps (func), +450.9 ps (shift); func +151.6 / +214.6 ps at TT / FF | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func +26.6 SS, shift +22.5 SS; both +16.7 TT, +10.1 FF | sign-off `slack` |
| Register clock 250 MHz, scan shift 200 MHz | slack >= 0 | met | sign-off `slack` |
| Port budgets | residual 450 ps, ready 400 ps, level 350 ps, register port 2.0 ns | met, counted from the register nearest the mean clock arrival; the models of both modes agree with flat timing within 5 ps at SS and FF | sign-off `sdc`, `slack`; `make liberty-check` |
| Clocks | sharp edges, port registers near the mean | pass; clock pin slew 34.5 ps at TT; clk insertion 280.3 ps mean at SS, 167.7 ps at FF, skew 86.9 / 59.8 ps; port registers within 30 ps (worst 17.3 ps early at SS); SRAM clocks 39.4 to 60.5 ps before the mean at SS and 23.1 to 35.0 at FF | sign-off `clocks`, `make measure` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | <= 512 cycles a region at 2 lanes (256 at 4) | 512 (2.15 million regions a second) | bench `test=workload` |
| Latency, last residual to first level | <= 720 cycles at 2 lanes (360 at 4) | 670 (609 ns) | bench `test=latency` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs on the RTL (and 12 of 12 at 4 lanes), and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv`); synthesized equal to the RTL (`rtl`, 7 of 7 items; 26 of 25,219 compare points by 20,000 random cycles, not proof) | sign-off `equiv`, `rtl` |
| Cells | about 48,000 (limit 96,000) | 54,763 synthesized, 14% over the estimate; 54,407 placed | sign-off `size`, `placement` |
| Hold buffers |  | 1,041 in the final database (198 at SRAM inputs, 61 on scan links, 279 reg-reg, 503 at ports) | `make measure` |
| SLVT share | <= 32% of cells | 1.8% of 54,407 cells | `scripts/slvt_share.py` |
| Starting utilization | 54% | 54.1% of the L core at freeze; 58.2% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail; goal `ir_drop_pct` at most 2.08% | VDD 1.64%, VSS 1.58% at 82.9 mW | sign-off `ir`, `goals` |
| Power | reported | 82.9 mW on the sustained workload at TT | sign-off `power` |
| Energy | goal `logic_energy_per_cycle_pj` at most 53.2 pJ a cycle | 59.0 pJ, **open** (deferred, `signoff/pending`) | sign-off `goals` |
| DRC, LVS | kit decks | pass (DRC on 52 of 256 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.4%, branches 98.1%; mutants 90% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models | built by `make handoff GRADE=1100`, functional and shift-mode models at SS and FF; LEF and models checked against the database (`make handoff-check`, 8 of 8 bad views rejected); committed views equal the rebuilt ones (`rebuilt`, 12 of 12) | `views/1100/`, `doc/integration.rst` |

### Four-lane derivative `staurolite_tq4` (1.0 GHz)

The derivative is built with `LEVEL=staurolite_tq4`. After the four ECO rounds its
setup read -4.8 ps at SS on the horizontal select into secondary lane 3, and the
threshold-voltage ECO on the routed database (`make eco5`) moved 62 LVT and RVT cells on
the failing paths to SLVT with no wire change.

| Target | Specification | Measured (run r17) | Source |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | +22.4 ps (func), +397.9 ps (shift); func +231.1 / +298.5 ps at TT / FF | sign-off `slack` |
| Hold at SS, TT and FF, 10 ps | slack >= 0 | func and shift: +30.0 SS, +18.7 TT, +10.0 FF | sign-off `slack` |
| Register clock 250 MHz, scan shift 200 MHz | slack >= 0 | met | sign-off `slack` |
| Port budgets | the block's | met, counted from the register nearest the mean clock arrival; the models of both modes agree with flat timing within 5 ps at SS and FF | sign-off `sdc`, `slack`; `make liberty-check` |
| Named paths | slack >= 0 | qscale and dqscale into the four quantizer lanes +262.5 to +364.6 ps; lambda into its slots +369.5, slots into the cost +111.7; horizontal select into the four secondary lanes +22.4 to +33.4; `lvl_ready` into the eight stall registers +244.6 to +273.2; stall registers into their clock-gate enables +492.9 to +656.0 and into the SRAM enables +445.3 or more | `make path-readout-final` |
| Clocks | sharp edges, port registers near the mean | pass; clock pin slew 39.5 ps at TT; clk insertion 309.2 ps mean at SS, 181.8 ps at FF, skew 104.3 / 72.2 ps; port registers within 30 ps (worst +29.3 ps); SRAM clocks 41.8 to 66.8 ps before the mean at SS and 21.9 to 36.2 at FF, with setup into the SRAMs +125.8 ps or more at SS, hold out of them +113.8 ps or more and hold into them +10.3 ps or more at FF | sign-off `clocks`, `make measure`, `make path-readout-final` |
| Electrical | slew, capacitance, port buffers | pass | sign-off `electrical` |
| Throughput | 256 cycles a region at 4 lanes | 256 (3.91 million regions a second) | bench, sign-off `goals` |
| Latency, last residual to first level | <= 360 cycles at 4 lanes | 325 (325 ns) | bench, sign-off `goals` |
| Bit-exact to the reference model | every beat | 12 of 12 bench runs at four lanes on the RTL, and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Netlists | equal to the RTL | final equal to synthesized (`equiv`); synthesized equal to the RTL (`rtl`, 7 of 7 items; 49 of 31,701 compare points by 20,000 random cycles, not proof) | sign-off `equiv`, `rtl` |
| Cells | planned 96,000 | 81,461 synthesized; 80,141 placed | sign-off `size`, `placement` |
| Hold buffers |  | 1,246 in the final database (91 at SRAM inputs, 67 on scan links, 354 reg-reg, 734 at ports) | `make measure` |
| SLVT share | <= 32% of cells | 1.9% of 80,141 cells | `scripts/slvt_share.py` |
| Die area | <= 32,627.2 um2 | 32,627.2 um2 (180.63 um box, 72.36 um notch) | sign-off `goals` |
| Starting utilization | 54% | 54.1% of the L core at freeze; 57.5% at the final database (cells, taps and SRAMs) | floorplan log, `scripts/utilization.py` |
| Signal layers | M1 to M7, M8 and M9 grid only | routed on M2 to M7, 0 router violations | sign-off `routing` |
| Static IR drop | <= 3% per rail; goal `ir_drop_pct` at most 1.79% | VDD 1.58%, VSS 1.38% at 86.1 mW | sign-off `ir`, `goals` |
| Power | reported | 86.1 mW on the sustained workload at TT | sign-off `power` |
| DRC, LVS | kit decks | pass (DRC on 73 of 361 windows, LVS traced to the cells' pins) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | lines 99.5%, branches 98.3%; mutants 93.3% and 95% | sign-off |
| Hand-off views | GDS, LEF, netlist, SS and FF models, named `staurolite_tq4` | built by `make handoff LEVEL=staurolite_tq4`; LEF and models of both modes checked against the database (`make handoff-check`), 8 of 8 bad views rejected (`make handoff-bad`); committed views equal the rebuilt ones (`rebuilt`) | `views/staurolite_tq4/1000/`, `doc/integration.rst` |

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
| Static drop of the block (VDD / VSS), run r17 | 1.49% / 1.47% | 1.64% / 1.58% | 1.58% / 1.38% |
| Left to the chip grid of the 3%, held by sign-off | at least 0.92% | at least 0.92% | at least 1.21% |
| clk insertion, mean at SS / FF, run r17 | 288.4 / 173.7 ps | 280.3 / 167.7 ps | 309.2 / 181.8 ps |
| Power on the sustained workload, run r17 | 77.1 mW | 82.9 mW | 86.1 mW |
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
| `make ci` | the landing checks (the test command): model self-test, cases current, four-state reset check and its failure case, `signoff --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` of grade 1000, global placement with `signoff --early` of grade 1100, and beside them the derivative's `signoff --only lock,design,bench`, synthesis, floorplan, global placement, floorplan targets and `signoff --early` (`.ci/run` on a clean clone of `e573c64` with an empty HOME: 14 passed, 0 failed, 9 min 16 s) |
| `make path-readout drop-estimate unit-map` | at global route: the derivative's named paths with slack and skew, the static-drop estimate at `DROP_POWER_MW` (default 87.0), and the placement picture by unit and lane |
| `make path-readout-final` | the same named paths, with the paths into and out of each SRAM, on the final database with its SPEF |
| `make place` | synthesis, floorplan and placement into `build/GRADE/flow` |
| `make final gds` | clock tree, global and detailed routing, the four ECO rounds (functional, shift mode, functional again, shift mode again), final database and GDS |
| `make handoff` | GDS, LEF, netlist, functional and shift-mode Liberty at SS and FF (each with its `_min` model), SPEF, an SDC for each mode and the scan description into `build/GRADE/handoff`; `make views` copies the committed ones to `views/GRADE/` |
| `make handoff-check handoff-bad` | the LEF read back against the final database, the models of each mode against flat timing at SS and FF, and each check rejecting a bad copy of its view |
| `make scan-flush scan-flush-bad` | the chain flush on the final netlist, and its failure on a copy with one chain cut |
| `make measure measure-bad` | clock insertion and skew by mode, corner and clock, hold buffers by path class, L utilization and SLVT share of `final.odb`, `final.spef` and `final.def` in `FLOW_BUILD` (each overridable as `MEASURE_ODB`, `MEASURE_SPEF`, `MEASURE_DEF`) into `reports/measure`, and each of these scripts failing on a bad input made from those files |
| `make eco5 LEVEL=staurolite_tq4` | the derivative's threshold-voltage ECO on round 4's routed database, read by its final stage |
| `make reset-x reset-x-bad` | the four-state reset check in Icarus, and its failure on a copy without one reset |
| `make signoff` | everything to GDS and the views, the project's own checks and `signoff run` of the grade's variant (`SIGNOFF_FLAGS=--record` writes its rows of `runs/signoff.csv`; `--release` applies the release bars, in a run of its own) |
| `make integration-figures integration-figures-bad` | the tables of `doc/integration/GRADE/` from the hand-off views and the sign-off report (`RUN="run rNN final database"` names the run), which stop when a drop is over the configuration's bar, and that stop seen on a copy of the configuration with the bar at 0.01% |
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
| `signoff/` | sign-off configurations of the block (the grade as a variant) and of the derivative, their locked limits, and `signoff/pending` (the deferred energy goal) |
| `views/` | hand-off views of each grade, `views/1000/` and `views/1100/`, and of the derivative, `views/staurolite_tq4/1000/` |
| `design.json`, `design_1100.json` | the design descriptions of the two grades (`target_ns` 1.0 and 0.909) |
| `runs/` | run table, run records with report excerpts and layout pictures, `signoff.csv` |
