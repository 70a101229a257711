Run r12: release 1.1, both speed grades
=======================================

Both grades built from synthesis to GDS and the hand-off views in an empty build folder,
on a new machine, then signed off with ``make signoff GRADE=G SIGNOFF_FLAGS=--record``
and released with ``signoff run --release`` for each grade. This is the release record
of Staurolite-TQ 1.1.

.. list-table::
   :widths: 50 50

   * - .. image:: layout_1000.png
          :width: 100%
     - .. image:: layout_1100.png
          :width: 100%
   * - grade 1000 (1.0 GHz), final database
     - grade 1100 (1.1 GHz), final database

Commits
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - What it holds
   * - ``49bc3a7``
     - the flow of run r11 (speed grades, second M8 pair, SLVT step), the shift-mode
       models and the views of run r11; the build started here
   * - ``0fe201e``
     - ECO round 4 (shift-mode hold again on the routed database, constraints as given),
       after the first pass of this run showed grade 1100's shift hold at -7.1 ps (below)
   * - ``06e0791``
     - the Liberty models of grade 1100 from this run's hand-off (round 4's two
       buffers); LEF, SDCs and scan description unchanged, and every view of grade 1000
       unchanged
   * - ``8c7d328``
     - the integration tables, the sign-off record ``runs/signoff.csv`` of both grades
       and the documents; the release commit, tagged ``release-1.1``, on which ``signoff run
       --release`` ran

How it was run
--------------

1. ``make final GRADE=1000`` and ``make final GRADE=1100`` side by side from an empty
   ``build/``, at ``49bc3a7``. Every stage up to ECO round 2 gave the same figures as run
   r11 (the flow inputs are the same). After round 2, grade 1100 read a shift-mode hold
   of -7.1 ps at FF with ``scan_en`` free (the flow's timing, which the shift models and
   the Liberty check use), and round 3 only times functional mode.
2. The failing path, read from round 2's database: ``reg_wdata[25]`` to
   ``u_reg_if.access_wdata[25]``. Before round 2 it was +14.6 ps with a port buffer
   driving 18.2 fF (41.7 ps of wire to the D pin). Round 2, with its 15 ps port margin,
   put a hold buffer in front of the port buffer and repaired to +10.0 ps. The net was
   stripped and routed again, and came back at 7.2 fF with 9.8 ps of wire, so the path
   lost the delay the repair had counted on. With ``scan_en`` held at 1, as sign-off
   times shift mode, the worst shift hold at FF was +10.3 ps, so this was no sign-off
   miss, but the shift models would have asked the chip for 7 ps of hold past the
   budget.
3. ECO round 4 went in (``0fe201e``, review row R27), and both grades ran again from
   round 1 (the ECO script is an input of every round). Grade 1000's round 4 had nothing
   to repair; grade 1100's put two hold buffers on that path.
4. ``make handoff GRADE=1100``: the new Liberty models were copied to ``views/1100``
   and committed (``06e0791``). Grade 1000's views came out byte-identical to those of
   run r11.
5. ``make signoff GRADE=1100 SIGNOFF_FLAGS=--record`` in the checkout and ``make
   signoff GRADE=1000 SIGNOFF_FLAGS=--record`` in a clone of ``1c52133`` (grade 1000's
   inputs equal at both commits) whose ``build/1000`` was the same folder, so that the
   two runs did not share ``runs/signoff.csv`` or the reset check's folder. Both said
   SIGNOFF PASS. The two grades' rows were put together in ``runs/signoff.csv``; the
   rows of the configuration's old name ``staurolite_tq`` (release 1.0) were left out,
   since that name no longer exists and release 1.0 keeps its own record at its tag.
6. ``make integration-figures GRADE=G RUN="run r12 final database"`` for each grade.
   The generator learned the second M8 pair (a second series a quarter pitch on).
7. On the release commit with a clean tree, ``signoff run --release`` for each grade,
   each with its own ``--out`` (below).

Flow stages
-----------

Wall time on this machine with the pinned thread counts (4 a stage, 8 for placement and
global route), both grades side by side. Setup slack at SS in ps as each stage's log gives
it (ideal clocks at placement, estimated parasitics up to global route, extracted after
detailed route); hold at FF. Rounds 1 to 4 are those of the second pass (step 3).

.. list-table::
   :header-rows: 1

   * - Stage
     - Grade 1000
     - Grade 1100
   * - synthesis
     - 54,769 cells, 109 s
     - the same netlist, 99 s
   * - floorplan, placement
     - +37.7, no SLVT; 43 + 394 s
     - +7.7, 172 cells to SLVT; 46 + 390 s
   * - clock tree
     - 20 cells to SLVT; 335 s
     - +15.1, 579 cells to SLVT (1.5%); 346 s
   * - global route
     - 0 overflow; -34.6 before repair, +11.4 after; SLVT 0.3%; 339 s
     - 0 overflow; -7.9 before repair, +4.4 after; SLVT 1.9%; 356 s
   * - detailed route
     - 0 router violations; 1,252 s
     - 0 router violations; 1,238 s
   * - ECO round 1 (func)
     - before: setup +31.9, hold +0.4; 112 hold buffers; after: hold +8.3; 809 s
     - before: setup +13.5, hold -4.9; 103 hold buffers; after: setup +13.4, hold +8.4;
       832 s
   * - ECO round 2 (shift)
     - 275 hold buffers; first route stopped with DRT-1231 on one new pin, the retry
       routed; after: func and shift hold +10.1; 1,056 s
     - 290 hold buffers, routed at the first attempt; after: func hold +10.1, shift
       -6.8 at FF; 682 s
   * - ECO round 3 (func)
     - nothing to repair; 99 s
     - nothing to repair; 95 s
   * - ECO round 4 (shift)
     - nothing to repair (shift hold +10.1); 74 s
     - before: -7.1; 2 hold buffers, 10 nets routed; after: func and shift hold +10.1;
       607 s
   * - final, GDS
     - setup +31.88; 142 + 12 s
     - setup +13.40; 159 + 14 s
   * - hand-off (4 model sessions)
     - 190, 189, 202, 208 s
     - 204, 206, 214, 208 s

Sign-off
--------

Both runs passed every check (``signoff_run_1000.txt``, ``signoff_run_1100.txt``):

.. code-block:: text

   SIGNOFF PASS staurolite_tq-1000: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS staurolite_tq-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock check was not applicable in the clone of step 5, which has no lock folder
beside it; it passed in the grade 1100 run (3 of 3) and in both release runs.

.. list-table:: Worst slack by mode and corner (ps, sign-off)
   :header-rows: 1

   * - Grade, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - 1000, func
     - +31.9
     - +248.3
     - +321.7
     - +27.6
     - +18.4
     - +10.1
   * - 1000, shift
     - +365.0
     - +533.3
     - +625.4
     - +27.6
     - +18.4
     - +10.1
   * - 1100, func
     - +13.4
     - +158.2
     - +220.8
     - +25.6
     - +17.2
     - +10.1
   * - 1100, shift
     - +431.4
     - +571.8
     - +647.3
     - +25.6
     - +17.2
     - +10.1

The worst paths of each mode at SS and FF, setup and hold, are in ``paths_1000.txt``
and ``paths_1100.txt``, as excerpts of sign-off's timing reports. At grade 1100 the
worst setup path is no longer the quantizer's reconstruction of run r09 but the
secondary transform's carry (``u_sec_xform.horizontal_column[0]`` to
``secondary_lanes[0].u_lane.carry_q1[13]``): 78 ps clock-to-output and 761 ps through 17
LVT cells, launched at 307.8 ps and captured at 266.1 ps (1,175.1 less the period), so
41.7 ps of clock skew works against it and 32.0 ps comes back by reconvergence.

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - Figure
     - Grade 1000
     - Grade 1100
   * - power on the sustained workload (TT)
     - 77.1 mW
     - 82.9 mW
   * - static drop, VDD / VSS
     - 1.49% (10.5 mV, ``u_tp_buf0``) / 1.47%
     - 1.83% (12.8 mV, clock buffer of the quantizer's gated branch) / 1.58%
   * - cell area
     - 8,168.3 um2
     - 8,211.3 um2
   * - placed cells
     - 53,983
     - 54,449
   * - wire length, vias
     - 292,270 um, 543,649
     - 292,811 um, 544,114
   * - router and judged DRC violations
     - 0, 0 (deck on 52 of 256 windows)
     - 0, 0 (deck on 52 of 256 windows)
   * - clock pin slew at TT
     - 30.3 ps
     - 29.7 ps
   * - port registers from the clock's mean at SS
     - within 26.5 ps
     - within 26.7 ps

At grade 1100's higher power the block's own drop stays below release 1.0's 2.08% on
VDD and 1.79% on VSS, which the second M8 pair made room for. The synthesized netlist
(54,761 cells by sign-off's count), bench, coverage (lines 99.4%, branches 98.1%),
mutants (90% and 95%, the same four survivors) and the RTL proof (7 of 7 items; 27 of
25,218 compare points by 20,000 random cycles) are the same for both grades.

Own measurements
----------------

From ``make measure GRADE=G`` on each final database (step 5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1000
     - Grade 1100
   * - hold buffers in the final database
     - 1,085
     - 1,073
   * - of them ahead of SRAM inputs
     - 167
     - 81
   * - of them on scan links
     - 60
     - 57
   * - register to register, functional
     - 249
     - 311
   * - at ports
     - 609
     - 624
   * - clk insertion, mean at SS / FF (ps)
     - 291.3 / 175.7
     - 291.7 / 175.1
   * - clk skew at SS / FF (ps)
     - 80.2 / 58.7
     - 96.3 / 68.8
   * - SRAM clocks from the mean at FF (ps)
     - -33.1 to -20.7
     - -33.9 to -20.0
   * - port registers, worst offset at SS / FF (ps)
     - +26.6 / +24.8
     - +26.8 / +25.9
   * - utilization of the L core
     - 58.0%
     - 58.3%
   * - SLVT share (``scripts/slvt_share.py``)
     - 0.3% of 53,983 cells
     - 1.9% of 54,449 cells

The clock figures are the same in both modes. For each grade ``lef-check`` and the four
``liberty-check`` runs (func and shift, SS and FF) pass, every compared figure within
5 ps and every budget met; ``handoff-bad`` rejects 8 of 8 bad views; the scan flush
passes on the final netlist (8 chains, 7,886 flip-flops); ``reset-x`` passes; and
``scan-flush-bad``, ``measure-bad`` and ``reset-x-bad`` fail on their bad inputs, as
they must.

Release
-------

Step 7, on ``8c7d328`` with a clean tree, both side by side at 7 jobs each:

.. code-block:: text

   signoff run signoff/staurolite_tq.toml -j 7 --release --out build/signoff_release_1000
   signoff run signoff/staurolite_tq.toml -D grade=1100 -D clk_period_ps=909 \
       -D design=design_1100.json -j 7 --release --out build/signoff_release_1100

Both passed every check and every release bar, the comparison with the record included
(full logs in ``signoff_release_1000.txt`` and ``signoff_release_1100.txt``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS staurolite_tq-1000: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS staurolite_tq-1100: 30 passed; not applicable: frozen, antenna, levels, faults

Each report says ``"release": true``. No item is open, and ``signoff/pending`` does not
exist at this commit. The commit after it adds only this section, the README's release
line and the runs table's commit; no input of the flow or of sign-off changed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``cfa4a1b`` (the record commit after the release) with
an empty ``HOME``: 11 passed, 0 failed, in 11 min 50 s. It ran the model self-test, the
cases-current check, the 4-lane bench (12 of 12), reset-x and its failure case, global
placement with the floorplan targets and ``signoff --early`` of both grades, and
``signoff --only lock,design,bench,coverage,mutants``.
