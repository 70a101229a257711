Run r07: first full sign-off pass at two lanes
==============================================

The frozen 2-lane RTL (``351f6c7``) on the routed database of run r06, taken through
the three ECO rounds, the final database and GDS, the hand-off views, the project's own
checks and a full ``signoff run -j 8 --record``. The ECO rounds came from the scripts of
commit ``8113990``. The verdict was SIGNOFF FAIL with 23 checks passed. The real misses
are one hold endpoint in shift mode at FF and 32 slew pins behind one port buffer. The
other failed items are rows of ``signoff/pending`` from the 4-lane build that now pass.

.. image:: layout.png
   :width: 60%

ECO rounds
----------

The first ECO round of r06 had stopped in its detailed route with DRT-1231 on the scan
enable pin of ``u_sec_xform.split_column.column_held[7]``. The router raised it at the end
of its first iteration, on a pin whose cell, neighbours and net the round had not
changed. The wires already lying over that pin left it no access point. Detailed routing
of a round now runs in a session of its own (``flow/eco_route.tcl``) from a database
saved after incremental global routing. When an attempt stops with DRT-1231, the next
one takes the wires off the named pins' nets and off every net with a shape within
0.2 um of those pins, and routes them again from their guides. If the same pins fail
again, the last attempt takes every signal wire off and keeps the guides.

.. code-block:: text

   route_eco: attempt 1, 0 pins cleared, all wires 0, log build/flow/reports/eco_route1.log
   route_eco: attempt 1 stopped with DRT-1231 on 2 pins: {u_sec_xform.split_column.column_held\[7\]$_DFFE_PP_/SE}
   route_eco: attempt 2, 1 pins cleared, all wires 0, log build/flow/reports/eco_route2.log
   eco_route: 1 pins without access, 34 nets on and over them cleared
   eco_route: 0 router violations
   route_eco: attempt 2 routed

The "2 pins" counted the match and the pin name of one message; the count is printed
correctly since commit ``ba374d6``.

Round 2 now repairs hold only, since its slew repair in r04 had put a buffer on a
functional path that only shift mode timed. Slew repair moved to the functional rounds.
Each round times both modes once it is routed:

.. list-table::
   :header-rows: 1

   * - Round (mode repaired)
     - Before (repair mode, scan_en free)
     - Repair
     - After, func (setup SS, hold SS / FF)
     - After, shift (hold SS / FF)
   * - 1 (func)
     - setup +17.4, hold -1.3
     - 84 port buffers, 11 slew buffers, 222 hold buffers, 989 nets rerouted
     - +17.5, +25.4 / +9.4
     - not timed with scan_en free in this round
   * - 2 (shift)
     - hold -29.2
     - 87 hold buffers, 145 nets rerouted
     - +17.5, +25.4 / +10.0
     - +25.4 / +10.0
   * - 3 (func)
     - setup +17.5, hold +10.0
     - nothing to repair
     - as round 2
     - as round 2

OpenSTA passes no rising edge through an ICG whose SE is held at 1, so shift mode with
``scan_en`` held leaves every gated register untimed in the flow. The flow times shift
mode with ``scan_en`` free. OpenROAD's ``set_mode`` did not change the command mode
here, so one session cannot hold both modes' constraints, and each round repairs one.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 32 pins over; worst scan_enable_inverter_3/A 0.4398 ns (at most 0.32)
   FAIL  slack        41 of 44 items passed
         fail hold/shift/FF: -0.000917 ns, reg_wdata[19] to u_reg_if.access_wdata[19]$_DFF_P_/D
   OPEN  rtl          5 of 6 items passed
         fail registers: 184 of 8185 registers' next states differ from the RTL
   PASS  drc, lvs, routing, power, gatesim, equiv, crossings, corners, sdc, goals and 13 more
   SIGNOFF FAIL staurolite_tq (not signed off): 23 passed; failed: ir, slack, clocks, electrical; open: rtl

``ir`` (VDD 2.08%, VSS 1.79%), ``clocks`` (clock-pin slew at TT) and setup and hold in
functional mode all pass. They are marked failed only because their 4-lane pending rows
found nothing left to fail. The full log is in ``signoff_run.txt``.

Causes of the three misses:

* Slew. Round 1 put a BUFx2 at every unbuffered port. At ``scan_en`` it drives 32 loads,
  two of them BUFx16f, and reaches 0.44 ns at SS. ``repair_design`` in the same round
  saw no wire on the new net, because the round's parasitics come from the extraction
  made before the edit. Round 3 skipped repair because it checked timing only. The fix
  is a BUFx6f at an input port with more than four loads, and a functional round now
  also repairs when slew or capacitance is violated.
* Hold in shift mode at FF (-0.9 ps, one endpoint). The port budgets count from the
  register that ``at_mean_arrival`` finds nearest the clock's mean. Sign-off picks it
  with one corner loaded. The ECO session read the SDC before its SPEF, and with two
  corners, so its pick was another register and its port paths read about 11 ps better
  than sign-off's. The rounds now read the SPEF first, and the shift round loads FF
  alone.
* RTL proof. 17 RTL registers have no partner in the netlist (high bits of the
  estimator's carry-save cost pair and of the quantizer's reconstruction rows), and 184
  registers in their fan-out differ from the RTL. Its cause is not found yet.
  ``equiv`` and ``gatesim`` pass on the same netlists.

Own measurements
----------------

From ``make measure`` on the final database. Clock insertion (func and shift agree):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - SS
     - clk
     - 7,824
     - 229.5 / 274.8 / 308.9
     - 79.4
   * - SS
     - reg_clk
     - 43
     - 62.4 / 63.1 / 63.4
     - 1.0
   * - FF
     - clk
     - 7,824
     - 142.6 / 163.3 / 199.8
     - 57.2
   * - FF
     - reg_clk
     - 43
     - 37.2 / 38.0 / 38.2
     - 1.0

The SRAM clock pins lie -45.4 to +13.8 ps from the mean at SS and -20.7 to +36.5 ps at
FF. ``u_res_buf0`` is the latest at both corners. Every one of the 257 port registers of
``clk`` is within the 30 ps window (worst +28.2 ps at SS).

Hold buffers by path class: 3,073 in 2,008 chains, all BUFx2.

.. code-block:: text

   scan link inside one clock branch      843      879
   scan link between clock branches         0        0
   SRAM input                             759     1408
   register to register, functional       281      366
   port                                   125      420

Utilization of the L core is 58.8% (standard cells, taps and SRAMs, fillers left
out), and the SLVT share is 0.1% of 56,241 cells. The scan flush passes on the final
netlist (8 chains, 7,855 flip-flops), and ``scan-flush-bad``, ``measure-bad``,
``reset-x`` and ``reset-x-bad`` behave as they must.

Run r07b: the ECO rounds again with the fixes
---------------------------------------------

The three rounds ran again from the routed database with the scripts of commit
``8844436``: parasitics read before the constraints, the shift round with FF alone, a
BUFx6f at input ports with more than four loads, and slew repair whenever a functional
round finds a violation. Round 1 met DRT-1231 on one pin again, and the second attempt
routed clean. Sign-off (``signoff_run_r07b.txt``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
         fail hold/shift/FF: -0.005456 ns (at least 0), reg_addr[0] to u_reg_if.access_addr[0]$_DFF_P_/D; 6 of 16316 endpoints miss, by 0.01624 ns in all
   OPEN  rtl          5 of 6 items passed
   SIGNOFF FAIL staurolite_tq (not signed off): 27 passed; failed: slack; open: rtl

The slew fix held. The shift-mode hold miss grew from one endpoint at -0.9 ps to six at
up to -5.5 ps, all on register access fields, so the cause given above was not the
whole cause. Sign-off's reference register for these ports is
``u_col_xform.lane[0].u_lane.first_rows_q[76]``, which sits behind a clock gate. The
flow's SDC holds ``scan_en`` at 1 in shift mode before ``at_mean_arrival`` runs. With
that, OpenSTA passes no rising edge through the ICG (its arcs carry ``when``
conditions on ENA and SE), so the flow's mean was taken over the free-running
registers alone. That mean is later, and the flow read +10.0 ps where sign-off read
-5.5 ps. Sign-off's own copies of the clock-gate views have no such condition. The
shift round and the shift timing after each round now read a copy of ``shift.sdc``
with ``scan_en`` left free (commit ``85109ee``). On the r07b final database that timing
reads -5.6 ps at FF, which agrees with sign-off.

Own measurements of r07b: 3,032 hold buffers (1,408 at SRAM inputs, 878 on scan links
inside one branch, 366 register to register, 380 at ports), utilization 58.8% of the
L core, SLVT 0.1% of 56,200 cells, clock figures as in r07. ``lef-check`` and both
``liberty-check`` runs pass, ``handoff-bad`` rejects 6 of 6 bad views, and the scan flush,
``reset-x`` and all failure cases behave as they must. The views in ``views/`` come from
this run.

Run r07c: the shift round again with ``scan_en`` free
----------------------------------------------------

Round 2 ran again on the round-1 database of r07b with the scripts of commit
``85109ee`` (FF alone, ``scan_en`` free in the copy of ``shift.sdc``). It repaired shift
hold to +10 ps on its own timing, and the timing after routing, with SS and FF loaded,
read -3.4 ps at FF. The register that the port budgets count from depends on the
parasitics and on the corners loaded, and its earliest arrival moved by about 13 ps
between the two sessions. The run was stopped before round 3 to leave the machine to
run r08. The shift round now moves the port inputs' earliest arrival 15 ps earlier in
its copy of the constraints (commit ``47c096a``), which no run has used yet.

Not done in this run
--------------------

The ECO fixes above need the ECO rounds again (run r07b). Nearly half the hold buffers
sit at SRAM inputs, and the SRAM clocks arrive up to 36 ps after the mean at FF. A
clock-tree change that feeds each SRAM from a buffer beside its tap is the next step,
and it needs a rebuild from the clock-tree stage.
