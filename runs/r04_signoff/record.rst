Run r04: detailed routing, two ECO rounds and full sign-off
===========================================================

Detailed routing started from the global-route checkpoint of run r03
(``build/flow/global_route.odb``), which the split of ``flow/route.tcl`` into
``flow/global_route.tcl`` and ``flow/route.tcl`` made a stage of its own. The clock-tree
stage was run again first, because its input list had changed, and wrote a database
with the same checksum as in r03, so the checkpoint was kept.

Detailed routing
----------------

Eight threads, 52 minutes, 12.7 GB at peak. The first pass left 20,652 markers, almost
all on M2 and M3, and the router cleared them in six more passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20652.
   [INFO DRT-0199]   Number of violations = 2112.
   [INFO DRT-0199]   Number of violations = 1272.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 427668 um (M2 112 k, M3 180 k, M4 86 k, M5 31 k, M6 18 k, M7 0.9 k)

The global route had put almost every wire on M2 and M3 (guides: 232 k on M2, 124 k on
M3, 12 k on M4). A trial global route from the same clock-tree database with layer
adjustments of 0.50 on M2, 0.40 on M3 and 0.20 on M4 to M7 (in place of 0.25 on all)
also had no overflow and met setup after repair (+0.5 ps on global-route parasitics).
Its first detailed-routing pass left 1,324 markers instead of 20,652, and its detailed
routing took 41 minutes against 52, with both routers running side by side. The trial
was not taken into this database, whose flow stays as built. The next full rebuild
should take those adjustments.

ECO round 1
-----------

``flow/eco.tcl`` reads the routed database, extracts it in a session of its own
(``flow/extract.tcl``) and times it at SS and FF. Sign-off wants a buffer at every
port that switches, and 75 ports had none (the access fields went straight to their
capture flip-flops, ``reg_rdata`` came from NOR gates). Each got a BUFx2 beside its pin.
Repair then added 48 hold buffers and no setup change, and 435 nets were routed again:

.. code-block:: text

   before: setup 9.7 ps, hold 4.6 ps (extracted, SS and FF)
   ports without a buffer of their own: 75
   after: setup 9.7 ps, hold 10.0 ps, 435 nets rerouted, 0 router violations

The scan flush passed on the netlist of this database (8 chains, 9,441 flip-flops).

First full sign-off
-------------------

``signoff run signoff/staurolite_tq.toml -j 8 --record`` on the database of round 1
(``runs/r04_signoff/signoff_run1.txt``) passed 22 checks, among them bench, gatesim,
equiv, crossings, routing, drc, lvs, power (87.0 mW), coverage and mutants. Six failed:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Item
     - Cause
   * - electrical
     - slew at SS, TT and FF, 116 to 218 pins, worst 370 ps against 320 ps
     - long nets with large fanout that placement repair left at the limit (a BUFx10
       drives 81 pins), read here with extracted parasitics
   * - clocks
     - clock-pin slew at TT, 6 pins at 69.9 ps against 60 ps
     - the worst pin is an access register of the register port, whose clock gate is
       an ICGx1 driving 43 registers
   * - slack, shift
     - hold -50 ps on 32 access-field inputs, removal -72 ps at the reset
       synchronizer, setup -1.51 ns from ``rst_n`` into ``reg_clk``
     - functional mode has no hold on the access fields and the resets, so the flow
       never repaired them. In test mode ``rst_n`` reaches the ``reg_clk`` copy of the
       clk reset state through the bypass, and its 2 ns tester budget cannot fit the
       1 ns crossing bound
   * - sdc
     - ``scan_in`` and ``scan_out`` in func have no port budget in the configuration
     - missing ``[[timing.port]]`` entry
   * - ir
     - VDD 3.54% (24.8 mV) at ``u_res_buf0.u_macro``, limit 3%
     - see below
   * - rtl
     - 340 of 10,445 registers' next states differ from the RTL
     - see below

ECO round 2
-----------

``flow/eco2.tcl`` reads the first round's database with the shift-mode constraints,
leaving ``scan_en`` free so that the flip-flops' D pins are timed as sign-off times them.
It upsizes the register port's clock gate to ICGx3, runs ``repair_design`` with a 15%
slew margin and ``repair_timing -hold`` with a 10 ps margin, and routes the touched nets
again. ``constraints/shift.sdc`` now gives ``rst_n`` and ``reg_rst_n`` the asynchronous
bound of functional mode (the tester holds them while it shifts), and the configuration
gives the scan ports a budget in func.

.. code-block:: text

   before: shift-mode setup 417.7 ps, hold -45.5 ps
   clock gate u_reg_if.u_clock_gate.u_icg: ICGx1_ASAP7_75t_R to ICGx3_ASAP7_75t_R
   after: shift-mode setup 417.5 ps, hold -2.7 ps, 738 nets rerouted, 0 router violations

Repair fixed 31 slew violations with 36 buffers and added 100 hold buffers. The round
cleared the slew, clock-slew, shift-mode and port-budget failures, but it cost
functional timing, which this session did not time. The final stage then read setup
-18.9 ps (TNS -100.9 ps) at SS and hold -2.7 ps at FF, and sign-off read the same:

.. code-block:: text

   fail setup/func/SS: -0.018902 ns (at least 0), u_sec_xform.horizontal$_SDFF_PP0_/QN to
        u_sec_xform.secondary_lanes[2].u_lane.sum_q1[8]$_DFF_P_/D; 15 of 19491 endpoints miss
   fail hold/func/FF: -0.002733 ns (at least 0), u_row_xform.lane[2].u_lane.size_q3[0]$_DFF_P_/QN
        to u_col_xform.odd_terms[94]$_DFF_P_/SI; 1 of 19443 endpoints miss

The setup misses start at the secondary transform's ``horizontal`` register, whose
high-fanout net the slew repair buffered. The round should have timed functional mode
too before routing.

A third round on this database, with functional-mode repair and the SRAM straps below,
did not get through repair. With the incremental global route started first, repair
stopped on a net that round 2 had changed:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1818/Y' and net
   'net1818' at grid (131385, 78945): found route to 1 pins, expected 28

Started after the repair instead, the router's callback crashed on the first cell swap
(signal 11 in ``grt::GlobalRouter::addDirtyNet``). A fresh global route ahead of the
incremental one is the next thing to try, and that round is not part of the flow yet.

Second full sign-off
--------------------

``signoff run signoff/staurolite_tq.toml -j 8 --record`` on the database of round 2
(flow of commit ``2d522c2``, ``runs/r04_signoff/signoff_run2.txt``) passed 24 checks and
failed four, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - After round 1 (first run)
     - After round 2 (second run)
   * - Setup, func, SS
     - +9.7 ps (flow's extraction)
     - -18.9 ps, 15 endpoints, TNS -100.9 ps
   * - Setup, shift
     - -1.51 ns (``rst_n`` into ``reg_clk``)
     - met
   * - Hold, func, FF
     - met
     - -2.7 ps, 1 endpoint
   * - Hold and removal, shift
     - -72 ps removal, -50 ps hold on 32 access fields
     - -2.7 ps, 2 endpoints
   * - Slew (electrical)
     - 116 to 218 pins over
     - pass
   * - Clock-pin slew at TT
     - 69.9 ps, 6 pins
     - 70.9 ps, 6 pins
   * - Port budgets (sdc)
     - scan ports in func unbudgeted
     - pass
   * - IR drop, VDD
     - 3.54%
     - 3.54%
   * - RTL proof
     - 340 registers
     - 340 registers
   * - Power
     - 87.0 mW
     - 87.0 mW
   * - Cell area
     - 12,032 um2
     - 12,050 um2

Upsizing the clock gate did not lower the clock-pin slew of the six access registers,
so the gate's drive is not what sets that edge. The scan flush passed on the final
netlist of round 2 (8 chains, 9,441 flip-flops), and ``make scan-flush-bad`` failed chain
2 as it must. ``make handoff`` rebuilt the views from that database.

A third full run on the same database, with ``signoff/pending`` written and without
``--record``, ended in SIGNOFF OPEN: 25 checks passed, ``record`` among them, and
``rtl``, ``ir``, ``slack`` and ``clocks`` are open on the pending list
(``runs/r04_signoff/signoff_run3.txt``).

Not run
-------

The third ECO round above, a fresh rebuild with the SRAM straps in ``flow/pdn.tcl`` and
the trial's global-route adjustments, and any fix for the RTL proof. The IR trial's
database had the new straps over signal wires and was used for the drop figure only.


IR drop
-------

The worst nodes on VDD are the supply pins of the SRAMs, where sign-off injects each
macro's stated power. Standard cells reach 0.689 V at worst (1.6%), and the four
64x64 macros 0.675 to 0.682 V. The macros' M4 supply bars join the grid only where the
0.12 um M5 straps, at a 5.4 um pitch, cross them, and each V4 cut has 11.8 ohm in
sign-off's rules. The fix is a denser M5 macro grid over each SRAM in ``flow/pdn.tcl``,
which needs a new floorplan and so a full rebuild. It was not done in this run.

RTL check
---------

The proof that the final netlist matches the RTL leaves 340 of 10,445 registers whose
next state is not proved equal. 49 registers of the RTL and 47 of the netlist have no
partner. Some netlist registers of the transform lanes' second carry-save stage carry
the names of compressor-tree nets (for example
``u_col_xform.lane[0].u_lane.u_second_tree.level[1].triple.u_adder.c[3]``), so the
proof pairs nothing with them and compares their fan-out against free values. The rest
lie in the estimator's cost pair, the quantizer's reconstruction registers and the
compare unit's decision cost. ``equiv`` (final against synthesized netlist) passes, and
so does ``gatesim`` (every bench run on both netlists, from four starts), so the
difference lies between the RTL and the synthesized netlist. The cause was not found
in this run.
