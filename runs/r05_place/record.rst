Run r05: two lanes, from the first synthesis to placement at the new outline
=============================================================================

The first run of the 2-lane RTL (commit ``5a3f861``) through synthesis, the function
checks, floorplan and placement, with the flow of commit ``a4d55fd``. It decided the
frozen outline of the 2-lane build: a ``box_size`` of 157.58 um. The RTL was frozen
one commit later, at ``351f6c7``, whose only change writes the secondary transform's
vertical results with constant indices for Icarus, with the same function.

Function checks
---------------

``signoff run signoff/staurolite_tq.toml --only lock,design,bench,coverage,mutants``
passed every check it ran (``SIGNOFF PARTIAL``, 5 passed). The bench figures:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 422 s
   figures: bench_lanes=2 bench_region_cycles=512 bench_workload_start_ns=14056
            bench_workload_end_ns=27350 bench_latency_cycles=670

So a region takes 512 cycles (limit 512) and the worst latency is 670 cycles (limit 720).
Four mutants survived, 19, 21, 28 and 98, and each is answered in the verification
document. The 4-lane build passes all twelve runs on RTL with ``make bench-lanes4``.

Synthesis
---------

The count is 54,603 cells, within 0.2% of the plan's estimate and 14% over the
48,000 of the requirements. Synthesis took 213 s.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - r01, 4 lanes
     - Plan estimate, 2 lanes
     - r05, 2 lanes
   * - ``u_row_xform``
     - 15,383
     - 9,400
     - 9,771
   * - ``u_col_xform``
     - 27,165
     - 19,600
     - 19,224
   * - ``u_quant``
     - 18,471
     - 9,900
     - 9,745
   * - ``u_sec_xform``
     - 9,069
     - 5,700
     - 5,832
   * - ``u_rd_est``
     - 6,246
     - 5,500
     - 5,595
   * - other units, SRAM wrappers and top
     - 4,439
     - 4,439
     - 4,436
   * - total
     - 80,773
     - 54,500
     - 54,603

Outline
-------

The first floorplan, still at the 4-lane box, logged the box that the new area needs:

.. code-block:: text

   floorplan: box 180.09 um (box_size 180.16), notch 72.09 um square
   floorplan: synthesized area 10538 um2 fills 41.0% of the 25698 um2 L core, and box_size 157.58 would give 54%

With ``box_size`` 157.58 the second floorplan logged:

.. code-block:: text

   floorplan: box 157.68 um (box_size 157.58), notch 63.18 um square
   floorplan: synthesized area 10538 um2 fills 54.0% of the 19528 um2 L core, and box_size 157.58 would give 54%

The die's bounding box is 157.68 um square (24,863 um\ :sup:`2`), and the L core
19,528 um\ :sup:`2`. The residual buffers sit from 0.3 to 0.7 of the box on the west
edge, as the plan now places the input zone, and the macro grid over the SRAMs
(``flow/pdn.tcl``) passed the floorplan stage's connection check on both rails.

Placement
---------

Placement took 798 s on 8 threads. Results at SS (0.63 V, 100 C) with ideal clocks,
5% derates, 30 ps uncertainty, scan flip-flops and clock gates in:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 5.98
   u_quant.quant_lanes[0].u_lane.reconstruct_rows_q3[52]$_DFF_P_/D  946.68  940.70    5.98 (MET)
   u_quant.quant_lanes[0].u_lane.reconstruct_rows_q3[15]$_DFF_P_/D  941.93  933.65    8.29 (MET)
   u_quant.quant_lanes[0].u_lane.reconstruct_rows_q3[19]$_DFF_P_/D  945.76  935.81    9.95 (MET)
   u_quant.quant_lanes[0].u_lane.reconstruct_rows_q3[16]$_DFF_P_/D  946.50  935.14   11.36 (MET)

The worst paths are again the quantizer's reconstruction rows, as in r01 and r02. The
register port's outputs have over 1.5 ns to spare. From ``make flow-check``:

.. code-block:: text

   cell_area_um2            7863.7
   tap_area_um2              103.8
   macro_area_um2           3063.1
   core_area_um2           19527.6
   utilization_pct            56.5
   slvt share 0.0% of 52128 cells, limit 32%: PASS
   floorplan check: PASS

Utilization over the L core is 56.5% after placement, against 54.0% from synthesis,
because of the scan flip-flops, taps and the repair buffers. ``signoff run --early``
on the placed database passed lock, placement (taps), exceptions, constrained and sdc.

.. image:: place.png

Clock tree and global route
---------------------------

The same database went on through the clock-tree stage and the first step of global
routing with the flow of commit ``a4d55fd``, to judge two things at the new outline.
The clock-tree stage repaired setup to +1.0 ps and then hold at SS and FF with its
15 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 4752 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -78.137 | -36503.926 | u_res_buf0.u_macro/wdata_in[45]
   [INFO RSZ-0032] Inserted 7015 hold buffers.

So the 2-lane block needed about as many hold buffers as the 4-lane one (7,593), for
three quarters of its flip-flops. The SRAM clock pins arrived 34 to 49 ps after the
mean of the registers. The register port's capture clock had its 43 sinks within
8.4 by 2.6 um (average sink wire 6.9 um), so the long leaf of run r04 did not recur.

Global routing with the layer adjustments of the r04 trial (M2 0.50, M3 0.40, M4 to
M7 0.20) ended without overflow after one extra iteration:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              297947        130387           43.76%             0 /  0 /  0
   M3              467520        188340           40.28%             0 /  0 /  0
   M4              473792         92941           19.62%             0 /  0 /  0
   M5              478921         65067           13.59%             0 /  0 /  0
   M6              385918         26292            6.81%             0 /  0 /  0
   M7              391766          4078            1.04%             0 /  0 /  0
   Total          2495864        507105           20.32%             0 /  0 /  0

M2 and M3 use under half of what the adjustments leave them, so the adjustments stay
in the flow at this outline. The run was stopped in the repair that follows, since the
next run carries the flow changes for the hold buffers.

Not done in this run: detailed routing, extraction and the sign-off checks that need
them. The placement log was overwritten by a stopped rerun, so the figures above come
from the stage's reports.
