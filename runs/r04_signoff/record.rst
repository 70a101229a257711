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

Causes of the open items
------------------------

After the third run, this section looks for the causes of the clock-pin slew, the failed third
ECO round, the RTL proof and the number of hold buffers, so that the 2-lane rebuild
takes the fixes into its flow scripts. Every figure below was measured on the r04
databases, netlists and logs, or on sign-off's existing reports. The ECO trials ran on
a copy of ``eco2.odb``, the hold census on ``cts.odb`` in memory, and the synthesis
trials on the 4-lane RTL, each in a session of its own with 4 threads. ``signoff run``
was not run, the databases were not changed and no flow script was edited.

Clock-pin slew at the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads the slew at each register clock pin at TT with its own extraction. The
six pins over 60 ps are ``u_reg_if.access_wdata[0]`` to ``[5]``, and all six hang at
the far end of one leaf net of the clock tree below ``u_reg_if.u_clock_gate.u_icg``.
The clock gate drives only the tree's root buffer, over 0.22 fF of wire, which is why
the ICGx3 did not change the edge. The tree is a root BUFx16f and four BUFx8 leaf
buffers:

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 20 18 12

   * - Leaf net (``clknet_*``)
     - Buffer at (um)
     - Sinks
     - Sinks in x (um)
     - Wire (um) and cap
     - Slew at TT (ps)
   * - ``2_0_0``
     - (53.1, 18.9)
     - 11
     - 21.0 to 24.6
     - 54.7, 9.2 fF
     - 45.7 to 47.2
   * - ``2_1_0``
     - (53.1, 18.6)
     - 15
     - 20.8 to 26.0
     - 59.2, 9.0 fF
     - 45.6 to 48.3
   * - ``2_2_0``
     - (96.1, 27.0)
     - 7
     - 26.9 to 113.3
     - 116.7, 18.5 fF
     - 31.7 to 70.9
   * - ``2_3_0``
     - (101.3, 27.3)
     - 10
     - 125.4 to 127.8
     - 68.5, 9.6 fF
     - 33.9 to 45.5

Net ``2_2_0`` has 79 um of M4, 30 um of M3 and 7 um of M2, and its resistors in
``final.spef`` add up to 3.4 kOhm. Its BUFx8 sits in the east half of the block, next to
``access_addr[0]``, and its other six sinks are the access registers of ``reg_wdata[0]``
to ``[5]`` on the south edge, 53 to 93 um away along x and y.

The 43 sinks are spread over 107 by 50 um because global placement put the address and
write registers (``access_addr[*]``, ``access_write``) about 115 um east of their pins,
near the logic that reads them, while the data registers stayed near the port. Their
positions are the same in ``place.def`` and ``final.def``. The tree builder did build
a tree below the gate and did not treat the gated net as a leaf, but it skipped sink
clustering on this small net (``Leaf buffers 0`` in ``cts.log``), so the H-tree's
split of a two-cluster sink set left one leaf with sinks from both clusters:

.. code-block:: text

   [INFO CTS-0010]  Clock net "u_reg_if.capture_clk" has 43 sinks.
   [INFO CTS-0023]  Original sink region: [(20941, 2300), (127915, 52239)].
   [INFO CTS-0099]  Sinks 46
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 77.23 um

The flow never measures clock-pin slew (``scripts/clock_report.tcl`` reports latency
and skew only), so this was first seen by sign-off. The rebuild plans two
changes, neither of them tried yet. The register port's capture registers get a
placement region beside the port pins in ``flow/place.tcl``, so their clock net stays
compact and the address fields take the long wire on the data side instead. That data
side was not timed. The clock report also gets the worst clock-pin slew with the TT
libraries, so that the clock-tree stage fails on it. No help is expected from a smaller
``-sink_clustering_max_diameter``, since clustering was not applied to this net.

Third ECO round
~~~~~~~~~~~~~~~

The third round stopped because of how the router holds the routed nets, not because
of round 2's changes. ``net1818`` (``place1818``, a BUFx3 from placement repair, and 28
loads) has the same pins and the same wires in ``route.def`` and ``final.def``. Neither
ECO round touched it, and round 3 was the first session whose setup repair had
anything to move. The round's repair ran on a copy of ``eco2.odb`` in eleven command
orders, each with ``eco2.spef`` read for SS and FF, the functional constraints and
``remove_fillers`` first:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Order
     - Result
   * - ``global_route -start_incremental``, ``repair_design``, ``repair_timing``
     - RSZ-0074 on ``net1818`` at the first setup move
   * - ``repair_design``, ``repair_timing``, then ``-start_incremental``
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` at the first VT swap
   * - ``pin_access`` first
     - RSZ-0074 on ``net1818``
   * - full ``global_route`` first, extracted parasitics kept
     - RSZ-0074 on ``net1818``
   * - full ``global_route`` and ``estimate_parasitics -global_routing`` first
     - EST-0026 on four nets, then RSZ-0074 on ``_042189_`` in ``repair_design``
   * - ``estimate_parasitics -placement``, SPEF read again
     - RSZ-0074 on ``net1818``
   * - parasitics source set to placement after the SPEF
     - RSZ-0074 on ``net1818``
   * - setup repair without buffering and cloning
     - RSZ-0074 on ``net1818``
   * - ``estimate_parasitics -placement`` and no SPEF
     - completes, but on placement parasitics setup shows no violation, so nothing
       was repaired where it fails
   * - wire of ``net1818`` destroyed before ``-start_incremental``
     - completes, setup +16.0 ps, hold +10.1 ps
   * - wires of the 268 nets on failing paths destroyed before ``-start_incremental``
     - completes, the same repair

The messages of the failing orders:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1818/Y' and net
   'net1818' at grid (131385, 78945): found route to 1 pins, expected 28
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The crash came in a session in which no ``global_route`` command had run, so the
router's database callback was already active, and the router must be started before
any repair. RSZ-0074 follows the net's detailed wire. Every order that left the
wire of ``net1818`` in place failed on it, even after a fresh global route with pin
access, while the same repair went through once that wire was destroyed. The likely reading
is that the router builds the incremental route of a net that still has its detailed
wire from that wire, and that for some nets (``net1818``, and the four of the EST-0026
warnings) the result does not reach every pin. The router's source was not read to
confirm this.

The order that works destroys the wires of the nets on the failing paths before the
router starts. The trial took every net on a path with less setup slack than the 5 ps
margin or less hold slack than the 10 ps margin (268 nets) from
``find_timing_paths``, and then ran:

.. code-block:: tcl

   remove_fillers
   odb::dbWire_destroy [$net getWire]    ;# for each of those nets
   global_route -start_incremental
   repair_design -max_utilization 85
   repair_timing -setup -setup_margin 5 -max_utilization 85
   repair_timing -hold -hold_margin 10 -max_utilization 85
   detailed_placement
   global_route -end_incremental

Repair resized 55 cells (52 threshold swaps and 3 upsizes) and added 3 hold buffers.
It reported setup going from -18.9 to +16.0 ps and hold from -2.7 to +10.1 ps, with
the extracted parasitics kept for the nets it did not change. One warning remained
(``RSZ-0075 makeBufferedNet failed for driver u_row_xform.lane[0].u_lane.two_q[28]$_SDFF_PP0_/QN``),
and repair went on past it. Detailed routing, extraction and sign-off timing of this
result were not run. The stripped nets must then be routed again with the touched ones,
as ``flow/eco.tcl`` already does for the nets it changes. All these sessions, like
``eco.log`` and ``eco2.log``, also print ``EST-0027 no estimated parasitics. Using wire
load models.`` What the resizer then assumes for the nets it changes was not checked.

RTL proof
~~~~~~~~~

The proof pairs the netlist's registers with the RTL's by name. Of the 47 netlist
registers without a partner, every one is a register that synthesis created on the
output of a coefficient table. ``synth`` infers each lane's Booth coefficient table as
a ROM (``memory_bmux2rom``), and ``memory_dff`` then folds the table's registered index
(``size_q1``, ``group_q1``) into the ROM as a synchronous read port:

.. code-block:: text

   18.18.5. Executing MEMORY_DFF pass (merging $dff cells to $memrd).
   Checking read port address `$auto$memory_bmux2rom.cc:63:execute$4101'[0] in module
       `\col_xform$staurolite_tq.u_col_xform': merged address FF to cell.

``memory_map`` rebuilds that port with registers on the data side, so the index
registers move behind the table and hold the addend bits instead. The addend feeds the
second compressor tree as the third row of its carry-save adder, and ``rename -wire``
names each new flip-flop after that net, ``u_second_tree.level[1].triple.u_adder.c[k]``.
This is a retiming, not a renaming, so no change to the naming steps can pair these
registers. The fix is to stop the merge:

.. code-block:: diff

   -synth -top $design_top -flatten -booth -noabc
   +# Without -nordff, memory_dff folds the coefficient tables' index registers into
   +# the inferred ROMs and memory_map rebuilds them on the table outputs.
   +synth -top $design_top -flatten -booth -noabc -nordff

The front half of ``flow/synth.tcl`` (up to ``rename -wire``) ran three times on the
4-lane RTL, and its flip-flop names were compared with the proof's lists:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Synthesis
     - Flip-flops
     - Compressor-tree names
     - RTL-only registers present
   * - as in r04
     - 9,481
     - 47
     - 0 of 49
   * - ``-nordff``
     - 9,438
     - 0
     - 4 of 49
   * - ``-nordff``, keep on every flip-flop
     - 10,078
     - 0
     - 38 of 49

With ``-nordff``, ``group_q1`` comes back once per transform unit. The other lanes'
copies merge into it, as their ``size_q1`` copies already do in r04, and the proof
accepts such merged copies. Keeping every flip-flop brings back 34 more RTL registers,
but it costs 640 flip-flops, most of them Booth digit registers of the coefficient
tables, so we do not propose it. Without the keep, 45 RTL registers still have no
partner. Twelve are the merged ``group_q1`` copies of lanes 0, 1 and 3, and 22 are bits
that the register optimizations (``opt_dff``, ``opt_merge``) remove: ``sum_q1[0:1]`` of
the secondary lanes, ``second_rows_q[0:1]`` and ``quantize_rows_q2[0]``. The other 11
stay missing even with the keep:
``reconstruct_rows_q3[112:113]`` of each quantizer lane, ``cost_sum_e4[45]``,
``cost_carry_e4[46]`` and ``cost[47]``.

The 236 registers that the proof reports as unmatched are the ones fed by those
registers: 124 ``second_rows_q`` bits behind the moved index registers, 60
``reconstruction_q4`` bits behind ``reconstruct_rows_q3``, and 52 bits of
``u_split_cmp.dec_cost``, ``dec_split`` and ``u_rd_est.cost`` behind ``cost``. We
expect ``-nordff`` to pair the 124, which was not checked. The 104 registers that the
proof finds different lie in the estimator (``cost_sum_e4``, ``cost_carry_e4`` and
``lambda_slot`` bits 17 to 24), and their cause was not found. The ``-nordff`` netlist
was not mapped, placed or put through the proof. Its timing effect is unknown, because
the table decode returns to the stage that ends at ``second_rows_q``, where the RTL
puts it.

Hold buffers
~~~~~~~~~~~~

The final netlist has 8,249 hold buffers (``hold*``, all BUFx2). The clock-tree stage
inserted 7,593 of them, ECO round 1 inserted 48 and round 2 inserted 100, and the
remaining 508 come from the global-route stage, whose log was not kept. The clock-tree
stage repairs on placement parasitics in func mode with ``scan_en`` free, at SS and FF
and with a 15 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 5148 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -67.455 | -31075.590 | u_res_buf0.u_macro/wdata_in[46]
   [INFO RSZ-0032] Inserted 7593 hold buffers.

We followed each chain of hold buffers in ``final.v`` from its first buffer to the pins
it drives:

.. list-table::
   :header-rows: 1
   :widths: 50 20 15

   * - Path class
     - Chains
     - Buffers
   * - flip-flop or ``scan_in`` port to a scan input
     - 4,403
     - 6,399
   * - ``res_data`` ports to the residual input registers
     - 64
     - 382
   * - logic or flip-flop to an SRAM data, address or enable pin
     - 286
     - 362
   * - ``reg_wdata`` ports to the access registers (ECO round 2, shift mode)
     - 32
     - 67
   * - other flip-flop D pins and logic inputs
     - 773
     - 1,039

Scan links need hold buffers because the data path is only the flip-flop's own
clock-to-QN (31 to 33 ps at FF), while the hold requirement is the skew between the two
leaf buffers, the 5% early and late derate on the clock path that the two do not
share, 10 ps of uncertainty, about 5 ps of library hold and the flow's 15 ps margin.
Two sample paths at FF:

.. code-block:: text

   u_col_xform.ring[11][30] -> ring[11][9]/SI, same clock gate:
       launch 179.2, capture 210.7, pessimism removed -26.1, hold 5.4, slack +11.9 ps
   u_row_xform...second_rows_q[41] -> u_col_xform.ring[5][36]/SI, two clock gates:
       launch 172.5, capture 204.3, pessimism removed -9.4, hold 5.3, slack -4.9 ps

``flow/scan_stitch.tcl`` orders each clock's flip-flops by location and ignores the
clock gates, so 1,127 of the 9,415 scan links run between two gated branches. Those
took 2,584 buffers (2.3 a link, 95% of the links), against 3,639 for the 8,288 links
inside one branch (0.44 a link).

To separate the causes, we took the 7,593 buffers of the clock-tree stage out of
``cts.odb`` again in memory and timed the result with the stage's own constraints and
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoints at FF
     - Scan inputs
     - SRAM inputs
     - D pins
   * - built tree, slack below 15 ps
     - 4,163
     - 558
     - 401
   * - built tree, slack below 0
     - 820
     - 518
     - 179
   * - ideal clocks, slack below 15 ps
     - 852
     - 349
     - 64
   * - ideal clocks, slack below 0
     - 2
     - 57
     - 64

At SS the built tree leaves 1,232 endpoints below 15 ps. So most scan-input repair
comes from the skew and derate of the built tree together with the 15 ps margin, and
not from the scan paths themselves. The SRAM inputs carry the 50 ps library hold of the
SRAM views, and the SRAM clock arrives late: at ``u_res_buf0`` the macro's leaf buffer
adds 59 ps, and the clock pin sees the edge 57 ps after the launching register. With
ideal clocks 64 D pins stay below 0, as many as there are ``res_data`` bits, and the
residual inputs took about six BUFx2 a bit. Their minimum input delay is 0 ps from the
mean clock arrival. We did not look further into this class.

For the rebuild we plan three changes to try. ``flow/scan_stitch.tcl`` should group
flip-flops by clock gate as well as by clock, so that a chain crosses between branches
only at group ends. The clock-tree stage should repair hold with a smaller margin (the
census above gives 820 scan inputs below 0 against 4,163 below 15 ps), leaving the rest
to the stages with routed parasitics. The SRAM leaf buffers in ``flow/cts.tcl`` should
hang from a tap whose latency matches the SRAM's registers. The buffer counts these
would save were not measured. The census was taken in func mode only.
