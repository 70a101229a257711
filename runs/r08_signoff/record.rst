Run r08: SRAM clock feeds and scan chains by clock leaf
=======================================================

The frozen 2-lane RTL on the placement database of run r06, rebuilt from the clock-tree
stage with two flow changes, then taken through the ECO rounds, the final database, the
views and a full ``signoff run``. The flow is that of commit ``f613fdb`` on the
``r08`` line: the clock tree of ``flow/cts.tcl`` and the stitch of
``flow/scan_stitch.tcl`` below, and the ECO rounds with ``scan_en`` free in shift mode.

.. image:: layout.png
   :width: 60%

Cause and fix
-------------

In r06 each SRAM clock came from one BUFx12f beside a level-2 buffer of the
free-running tree, and that buffer drove 23 to 75 um of wire straight into 25 to 50 fF
of SRAM clock pins. ``u_res_buf0``'s buffer stood at (41.3, 52.1) and its pins at
(21.3, 106.8); that wire alone took 74.2 ps at FF on the r06 extraction. The SRAMs'
hold time is 50 ps at every corner, so each SRAM input took hold buffers in proportion
to how late its clock arrived:

.. list-table:: r06 routed database, FF
   :header-rows: 1

   * - SRAM
     - Hold cells ahead of its inputs
     - SRAM clock after the launching registers (ps)
   * - ``u_res_buf0``
     - 624
     - 68
   * - ``u_tp_buf1``
     - 514
     - 46
   * - ``u_tp_buf0``
     - 512
     - 45
   * - ``u_res_buf1``
     - 584
     - 35
   * - ``u_rate0``
     - 240
     - 15
   * - ``u_rate1``, ``u_cand1``, ``u_cand0``
     - 168, 100, 106
     - 6, 7, 5

Each SRAM clock now runs through a BUFx8 feed beside the tree buffer it taps and a
driver at the SRAM's clock pins, and the clock-tree stage moves the feed up the
free-running tree, one level at a time, to the level whose arrival comes nearest 30 ps
ahead of the register mean at FF. Setup into the SRAMs had at least 285 ps to spare at
SS, so an early SRAM clock costs nothing there.

The scan links between two clock leaves of one branch took 461 hold buffers in r06.
The chains are now stitched after the tree is built, each leaf's flip-flops together
and the leaves in serpentine order in 40 um bands: 346 links cross leaves instead of
3,196, for 12% more chain wire.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r06 / r07b
     - r08
   * - hold buffers at the clock-tree stage
     - 2,435
     - 550
   * - hold buffers at global route
     - 329
     - 192
   * - setup at global route after repair
     - -1.8 ps
     - -0.3 ps
   * - global-route overflow
     - 0
     - 0
   * - detailed route
     - 0 violations
     - 0 violations (2,108 s)
   * - ECO round 1 (func), before
     - setup +17.4, hold +2.3 ps
     - setup +23.8, hold -4.7 ps
   * - ECO round 1 repair
     - 84 port, 11 slew, hold buffers; DRT-1231 once
     - 84 port, 12 slew, 137 hold buffers; routed at the first attempt
   * - ECO round 2 (shift, ``scan_en`` free)
     - (r07b: ``scan_en`` held when the mean was taken)
     - 104 hold buffers; shift hold after routing +6.1 ps at FF
   * - ECO round 3 (func)
     - nothing to repair
     - nothing to repair (setup +23.8, hold +10.0 ps)

The ECO rounds ran with the scripts of commit ``85109ee``, which round 1 read before
that commit's change to the shift-mode copy of the constraints. That change touches
only the shift round and the shift timing after each round.

Sign-off
--------

The full run ended SIGNOFF OPEN: 27 checks passed, and the one failed item is the RTL
proof's row of ``signoff/pending``. Setup and hold pass in both modes at SS, TT and FF
(full log in ``signoff_run.txt``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  rtl          5 of 6 items passed
   SIGNOFF OPEN staurolite_tq (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps, sign-off)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +23.8
     - +26.9
     - +16.4
     - +10.0
   * - shift
     - +445.1
     - +23.6
     - +14.4
     - +6.2

Static drop 2.07% on VDD at 77.0 mW, cell area 8166.7 um2, 54172 placed cells.

``lock`` was not applicable in this run's checkout, which has no lock folder beside
it. A run of ``--only lock`` in the same checkout, with the lock folder in place,
passed (2 of 2 items).

Own measurements
----------------

From ``make measure`` on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r07b
     - r08
   * - hold buffers in the final database
     - 3,032
     - 983
   * - of them ahead of SRAM inputs
     - 1,408
     - 204
   * - of them on scan links
     - 878
     - 58
   * - register to register, functional
     - 366
     - 289
   * - at ports
     - 380
     - 432
   * - clk insertion, mean at SS / FF (ps)
     - 274.9 / 163.3
     - 276.9 / 164.3
   * - clk skew at SS / FF (ps)
     - 79.4 / 57.2
     - 85.1 / 61.0
   * - SRAM clocks from the mean at FF (ps)
     - -20.7 to +36.5
     - -33.2 to -15.2
   * - port registers, worst offset at SS / FF (ps)
     - +28.2 / +25.5
     - +17.2 / +20.0
   * - utilization of the L core
     - 58.8%
     - 58.0%
   * - SLVT share
     - 0.1% of 56,200 cells
     - 0.1% of 54,172 cells

The clock figures are the same in both modes. ``lef-check`` and both ``liberty-check`` runs
pass, ``handoff-bad`` rejects 6 of 6 bad views, the scan flush passes on the final
netlist (8 chains, 7,855 flip-flops), ``reset-x`` passes, and ``scan-flush-bad``,
``measure-bad`` and ``reset-x-bad`` fail on their bad inputs, as they must.

What is left
------------

The ``rtl`` item stays open here, since this netlist predates the synthesis change of
``runs/r07_signoff/rtl_proof.rst``. The 15 ps port margin of the shift round (commit
``47c096a``) came after this run, which met shift hold without it.
