Run r15: release 1.2, the four-lane derivative signed off
=========================================================

The derivative ``staurolite_tq4`` was built from synthesis to GDS and its hand-off views
in a clean clone with an empty build folder, with the clock-tree fix for run r14's slew
miss, and signed off with ``make signoff LEVEL=staurolite_tq4 SIGNOFF_FLAGS=--record``.
Both grades of the block were rebuilt from synthesis beside it, in a clone of their own,
and signed off again. This is the release record of Staurolite-TQ 1.2.

.. image:: layout_final.png
   :width: 60%

The derivative's final database (180.63 um box, 72.36 um notch). The candidate stores
sit on the west arm's east edge above the inner corner, and the rate tables on the east
edge of the south arm.

Commits
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - What it holds
   * - ``34ad8fd``
     - run r14's record and views; both clones started here, the block's build ran on it
       unchanged
   * - ``b0f265f``
     - the derivative's tree step with repeaters to far clock sinks
       (``flow/staurolite_tq4/cts.tcl``) and ``make path-readout-final``; the derivative's
       clone was fast-forwarded to it before its tree step
   * - ``9b08fcd``
     - the derivative's eight Liberty models from this run; the ``--record`` runs of all
       three variants ran on it
   * - release commit
     - ``runs/signoff.csv`` with the rows of all three variants, this record and the
       documents; ``signoff run --release`` of ``staurolite_tq4-1000`` ran on it (below)

How it was run
--------------

1. On a new machine with no databases left from earlier runs, two clones of ``34ad8fd`` were made,
   each with ``build/`` linked to an empty folder. In the block's clone ``make signoff
   GRADE=1000`` and ``make signoff GRADE=1100`` ran side by side from synthesis. In the
   derivative's clone ``make global_route LEVEL=staurolite_tq4`` ran at the same time.
2. The derivative's tree (436 s) was read at TT with the tree's own parasitic estimate
   before global routing went on. Of 9,468 register clock pins two stood out:
   ``u_reg_if.u_req_sync.first_stage`` at 165.8 ps, on the branch net
   ``clknet_2_0__leaf_clk_regs`` 98.8 um from its buffer ``clkbuf_2_0__f_clk_regs``, and
   ``u_rd_est.tbl_done`` at 76.7 ps, 63.7 um from ``clkbuf_1_1__f_u_rd_est.gated_clk``.
   Every other pin read 36.2 ps or less. The builder puts a flip-flop that joins no
   cluster straight on the branch net above the leaves, and on the derivative's larger
   box those two lay far from any leaf. They are the two pins over the limit in run
   r14's sign-off (111 ps at TT on the synchronizer).
3. The fix (``b0f265f``, review row R33): the derivative's tree step wraps the block's
   and, right after the tree is built, gives every register clock pin more than 50 um
   from its driver a chain of ``BUFx6f`` repeaters with at most 40 um of wire each. The
   synchronizer got two and ``tbl_done`` one. At 45 um the rule also took two
   ``u_reg_if.access_wdata`` flip-flops at 45.6 um and 31.5 ps, which are port
   registers and need no repeater, so the threshold is 50 um. On this run's placement,
   the tree step with the fix gave 36.2 ps at worst and the same setup slack as without
   it. The block's tree step and its stage inputs are unchanged.
4. The derivative's global route was stopped, its clone fast-forwarded to ``b0f265f``,
   and ``make signoff LEVEL=staurolite_tq4`` started. Synthesis, floorplan and placement
   were kept, since their inputs' content had not changed, and every stage from the tree
   on ran.
5. Both of the block's ``make signoff`` runs said SIGNOFF PASS, 30 passed each (rebuilt
   12 of 12 and lock 3 of 3 among them), with every view equal to release 1.1's.
6. The derivative's run said SIGNOFF FAIL, 28 passed, failing only ``rebuilt`` (its
   Liberty models differ from run r14's, as the layout changed) and ``record`` (no
   ``--record``). Its eight models went into ``9b08fcd``; its LEF, SDCs and scan
   description were unchanged.
7. Both clones were fast-forwarded to ``9b08fcd``, and ``make signoff ...
   SIGNOFF_FLAGS=--record`` ran for all three variants side by side. No flow stage ran
   again, and the view checks, scan flush, reset check and measurements ran again and
   passed.

Verdicts of the ``--record`` runs on ``9b08fcd`` (``signoff_run.txt``,
``signoff_run_1000.txt``, ``signoff_run_1100.txt``):

.. code-block:: text

   SIGNOFF PASS staurolite_tq4-1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS staurolite_tq-1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS staurolite_tq-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The block's 20
figures a grade came out as run r12 had written them, so its rows did not change, and
the derivative's 20 rows are new. Lock (3 of 3) and rebuilt (12 of 12) passed in all
three.

Classes, before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run r14 (first pass)
     - Run r15
   * - setup by path group
     - none; +20.6 ps at SS
     - none; +23.8 ps at SS (func), +461.3 ps (shift)
   * - hold by corner and mode
     - none; +31.1 SS, +18.4 TT, +10.0 FF
     - none; +32.4 SS, +18.4 TT, +10.0 FF, both modes
   * - clock slew at TT
     - 110.99 ps at two pins (limit 60)
     - 34.3 ps, 0 of 9,468 pins over
   * - DRC, LVS, antenna
     - pass, pass, no rules in the kit
     - pass, pass, no rules in the kit
   * - port budgets
     - pass; port-register skew 28.0 ps at SS
     - pass; 27.8 ps at SS, 29.4 at TT, 31.4 at FF (at most 50)
   * - drop
     - VDD 1.58%, VSS 1.39% at 86.1 mW
     - VDD 1.58%, VSS 1.39% at 86.1 mW
   * - rebuilt, record
     - views not committed, no ``--record``
     - see the verdicts below

Stages
------

Times of the derivative's clone (``logs/times.txt``), at 4 threads a stage and 8 for
placement, global route and routing, with the block's two builds beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result (flow's own timing)
   * - synthesis
     - 128
     - 81,459 cells
   * - floorplan
     - 101
     -
   * - placement
     - 547
     -
   * - clock tree
     - 436
     - 2 far clock sinks repeated (3 repeaters)
   * - global route
     - 517
     - setup +1.1 ps, 166 hold buffers, no overflow
   * - detailed route
     - 1,109
     - 0 violations
   * - ECO round 1 (functional)
     - 1,155
     - before: setup +23.4 ps, hold +0.2 ps
   * - ECO round 2 (shift hold)
     - 797
     - before: shift hold -49.9 ps at FF
   * - ECO round 3 (functional)
     - 115
     - setup +23.8 ps, hold +10.0 ps; nothing to repair
   * - ECO round 4 (shift hold)
     - 88
     - shift hold +10.0 ps; nothing to repair
   * - final, GDS
     - 190, 16
     -
   * - hand-off views (four sessions, one corner and mode each)
     - 220, 205, 226, 219
     -

Every ECO round routed at its first attempt. The tree step ran twice in this clone: once
without the fix (375 s, step 2) and once with it.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
   * - setup at SS / TT / FF
     - +23.8 / +239.8 / +283.7 ps
     - +461.3 / +618.1 / +696.1 ps
   * - hold at SS / TT / FF
     - +32.4 / +18.4 / +10.0 ps
     - +32.4 / +18.4 / +10.0 ps

Other figures: 81,459 synthesized cells, 80,152 placed, SLVT 1.0% of them, cell area
11,672.3 um\ :sup:`2`, die area 32,627.2 um\ :sup:`2` (goal at most 32,627.2), final
utilization of the L core 57.5%, wire length 403,472 um on M2 to M7, 0 router and DRC
violations, 86.1 mW on the sustained workload at TT, drop 1.58% on VDD (at
``u_tp_buf0``) and 1.39% on VSS (at ``u_res_buf1``), latency 325 cycles and one region
every 256. The rtl check passes with 49 of 31,701 compare points on random simulation.
Mutants 28 of 30 and 19 of 20, survivors 21, 28 and 97 as in run r13. The worst path of
each mode at SS and FF, setup and hold, is in ``paths_final.txt`` (written by
``scripts/path_excerpt.py`` from sign-off's timing reports), with the whole of the
functional setup path at SS.

Named paths and the SRAM clocks
-------------------------------

``make path-readout-final`` on the final database with its SPEF gives the named paths
(``path_readout_final.txt``). Every one of them meets, the tightest being the horizontal
select into secondary lane 0 at +38.8 ps. The stall registers reach their clock-gate
enables with +509.0 to +686.5 ps against the gates' early clock, and ``stall_sec`` and
``stall_cmp`` drive no SRAM enable.

The SRAM clock pins arrive 40.1 to 68.3 ps ahead of the register mean at SS and 22.5 to
37.8 ps at FF (``make measure``), about as in run r13. Setup into the SRAMs has +240.2 ps
or more at SS and hold out of them +126.5 ps or more at FF, while hold into them binds at
+10.4 ps at FF (their 50 ps hold time, met by the hold buffers at their inputs). The
early SRAM clock therefore costs nothing, and the tree's SRAM feeds were left as they
are (review row R34).

Own measurements
----------------

From ``make measure LEVEL=staurolite_tq4`` on the final database: ``clk`` insertion
305.7 ps mean at SS (237.4 to 334.7, skew 97.3) and 180.2 ps at FF (142.4 to 212.9, skew
70.5), ``reg_clk`` 56.3 and 34.4 ps with 1.4 ps of skew, port registers within the
30 ps window (worst +27.9 ps, ``stall_sec``), and 1,271 hold buffers: 80 at SRAM inputs,
72 on scan links inside one branch, 477 between registers and 642 at ports.

The block
---------

Both grades were rebuilt from synthesis at ``34ad8fd``. Their flow figures repeated run
r12's, and sign-off's ``rebuilt`` found all 12 views of each grade equal to the
committed ones, which have not changed since release 1.1. Shared files that changed
since ``85ab572`` and that the block also uses: ``Makefile``, ``flow/handoff.mk``,
``flow/handoff.tcl`` (the views' name taken from the level), ``flow/rename_view.py``
(new), ``scripts/ci.sh``, ``scripts/floorplan_check.py``, ``scripts/handoff_bad``,
``scripts/integration_figures``, ``scripts/lef_check.tcl``, ``scripts/liberty_check``
and ``scripts/liberty_check.tcl``. None of them is an input of a block stage up to the
final database, and the views they build for the block are byte-identical.

The worst paths of each grade by mode at SS and FF, from the sign-off runs on the release
commit, are in ``paths_block_1000.txt`` and ``paths_block_1100.txt``: setup +31.9 and
+13.4 ps at SS, hold +10.1 ps at FF in both modes, the same paths and figures as run
r12. The block's layout pictures are those of run r12 (``runs/r12_release``), since the
rebuilt layouts gave the same views and figures.

Not run
-------

The view checks ran on the derivative's views (``make handoff-check handoff-bad``, in
``make signoff``). The kit has no antenna rules. DRC ran on 73 of the die's 361 windows,
as sign-off draws them. LVS traces the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck.

Release
-------

Release 1.2 is commit ``8901a9f`` (tag ``release-1.2``, local), which adds this record and
the derivative's rows of ``runs/signoff.csv``. On it, with clean trees in both clones:

.. code-block:: text

   signoff run signoff/staurolite_tq4.toml ... --release
   SIGNOFF PASS staurolite_tq4-1000: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/staurolite_tq.toml -D grade=1000 ...
   SIGNOFF PASS staurolite_tq-1000: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/staurolite_tq.toml -D grade=1100 ...
   SIGNOFF PASS staurolite_tq-1100: 30 passed; not applicable: frozen, antenna, levels, faults

In each, lock passed 3 of 3, rebuilt 12 of 12 and record 22 of 22
(``signoff_release.txt``, ``signoff_release_commit_1000.txt``,
``signoff_release_commit_1100.txt``). The three runs were first started side by side,
and the machine's 48 GB ran out: the kernel killed grade 1100's sign-off process after
its ``grid`` check. Grade 1100 was then run again alone, and that run is the one given
here. Later sign-off runs on this machine go two at a time.
