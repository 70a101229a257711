Run r11: both grades rebuilt from synthesis with the second M8 pair
===================================================================

Commit ``2727ff2`` (flow), both grades, each from synthesis in its own build folder
(``build/1000`` and ``build/1100``), side by side at the pinned thread counts (4 a
stage, 8 for placement, global route and the tree's placement steps). The flow was that
of the speed grades, with the second M8 pair of the grid and the SLVT swap margins of
``flow/grades`` (0 ps for grade 1000, 10 ps for grade 1100).

.. list-table::
   :widths: 50 50

   * - .. image:: layout_1000.png
          :width: 100%
     - .. image:: layout_1100.png
          :width: 100%
   * - grade 1000, final database
     - grade 1100, final database

Flow stages
-----------

Setup slack at SS in ps as each stage's log gives it (ideal clocks at placement,
estimated parasitics up to global route, extracted after detailed route); hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Grade 1000
     - Grade 1100
   * - synthesis
     - 54,769 cells, 140 s
     - the same netlist, 139 s
   * - placement
     - +37.7, 492 s
     - +7.7 with 172 cells to SLVT, 525 s
   * - clock tree
     - 20 cells to SLVT, 490 s
     - 579 cells to SLVT (1.5%), 482 s
   * - global route, after repair
     - +11.4, SLVT 0.3%, 0 overflow, 451 s
     - +4.4, SLVT 1.9%, 0 overflow, 511 s
   * - detailed route
     - 0 router violations; +31.9, 1,797 s
     - 0 router violations; +13.5, hold -4.9, 1,759 s
   * - ECO round 1 (func)
     - setup +31.9, hold +8.3, 1,521 s
     - setup +13.4, hold +8.4, 1,572 s
   * - ECO round 2 (shift)
     - func and shift hold +10.1, 2,487 s (the first detailed route stopped with
       DRT-1231 and the round's retry routed)
     - func hold +10.1; shift hold with ``scan_en`` free +6.0 at SS, -6.8 at FF (the
       flow's estimate, which also times functional D paths against the shift clock),
       1,559 s
   * - ECO round 3 (func)
     - nothing to repair, 146 s
     - nothing to repair, 148 s
   * - final
     - setup +31.88, 310 s
     - setup +13.40, SLVT 1.9% of 54,447 cells, 280 s

The hand-off views of both grades were built from these databases (LEF of grade 1100:
231 signal pins, 44 supply straps on M8 and M9; 8 scan chains with 7,886 flops) and
committed to ``views/1000`` and ``views/1100``. The sign-off runs of both grades were
started on commit ``49bc3a7`` and were cut off when the machine stopped; the databases
went with it. Run r12 rebuilt both grades from the same flow and signed them off.
