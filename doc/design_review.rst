Design review
=============

The plan was reviewed three times, each time from the requirements and the plan alone.
The third review took the change from four lanes to two (R14 to R23). Each finding below
is a case that failed on the plan as it then stood. The table gives the fix that went into
:doc:`plan` and :doc:`interface`, and the test or run that covers it. Bench runs are
named by their plusargs (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall on a cycle after an SRAM read loses or repeats the word, because the
       macro models drive ``rd_out`` unknown while the enable is low and the capture
       register either overwrites or drops it. Every memory read each cycle is hit.
     - high
     - Every SRAM wrapper keeps its last read word in a hold register on the free clock
       and returns it after the read cycle. The first register behind it is on its
       unit's gated clock.
     - ``test=stall_toggle`` (``lvl_ready`` toggling every cycle), ``test=workload``
       (random runs of low), both bit-exact
   * - R2
     - Transpose halves as a plain ping-pong: the 8x8 split's column reads still hold
       half 1 when the row pass starts writing the 4x16 split there, and waiting gives a
       268-cycle period.
     - medium
     - Ownership by write and read: the column engine reads a split from the cycle after
       its last write, 64 words without a pause, and the row engine's next write to that
       half comes at least one cycle after the last read.
     - ownership assertion in the RTL on every run, ``FIGURE region_cycles`` of
       ``test=workload``
   * - R3
     - One estimator cycle could need up to four reads of a single-port rate table when
       the four levels of a column fall in different magnitude bins.
     - medium
     - A table-0 word holds the four bin rates of one context, the context does not
       depend on the row inside a group, and the tail above bin 2 comes from a
       leading-zero count. Table 1 is read once a group.
     - plan "Rate model" derivation, model self-test of the rate examples,
       ``test=extremes`` (levels in every bin at full rate)
   * - R4
     - Lambda loaded at the next header reaches region ``n``'s last cost, so with lambda
       4 then 16 the 4x16 cost of region ``n`` is wrong and 16x16 is chosen.
     - medium
     - Header fields are kept in two slots by region parity in every unit that uses
       them, and each word carries its parity.
     - ``test=alternating`` (back-to-back regions with extreme scale and lambda),
       bit-exact
   * - R5
     - A stall taking effect two edges after ``lvl_ready`` is sampled needs four beats of
       storage, and a two-entry skid buffer loses one.
     - medium
     - The stall registers sample ``lvl_ready`` and the buffer state directly, so the
       engine holds at the next edge. The two-entry buffer holds the refused beat and the
       one pushed at that edge.
     - ``test=stall_runs`` (1, 2, 3 and 13 low cycles at every output position),
       sign-off timing of ``lvl_ready`` to the stall registers
   * - R6
     - A reset in mid-traffic lets a port take one more transfer, and a short reset
       during a stall misses registers whose clock gates are shut.
     - medium
     - Synchronized reset drives ``res_ready`` and ``reg_ack`` low at the edge it
       asserts. During reset every clock-gate enable is on and the stall registers are
       cleared.
     - ``test=reset_clk``, ``test=reset_reg``, ``test=reset_stall``
   * - R7
     - The reset synchronizer's first stages use an asynchronous-clear flop with no
       scan twin, so they would sit off every chain.
     - low
     - Each gets a scan mux in front and is stitched inside a chain, never at its end.
     - scan stitch of run r03 (5 synchronizer stages behind scan muxes, none at a chain's
       end), the scan flush on the final netlist of run r04, and sign-off's
       ``crossings`` check in both modes in run r04
   * - R8
     - The locked ``cells`` is 96,000, twice the 48,000 estimate.
     - low
     - None. The limit is a ceiling. The size is held by the first synthesis count and
       the outline at RTL freeze.
     - cell count by unit at first synthesis, in ``runs/``
   * - R9
     - A throughput figure that counts stalled cycles fails a correct design under random
       backpressure.
     - low
     - ``FIGURE region_cycles`` leaves stalled cycles out, and the bench checks that
       total cycles equal unstalled plus stalled cycles.
     - ``test=workload``
   * - R10
     - The transpose and output zones claimed the same ground near the centre.
     - low
     - Transpose buffers near (0.35, 0.5) of the box, between the row and column zones.
     - floorplan picture and placement run in ``runs/``
   * - R11
     - Reset asserted asynchronously through the synchronizer drops ``res_ready`` and
       clears synchronous-reset flops between edges, inside the source's input budget.
       The output buffer can empty while ``lvl_valid`` is still high.
     - high
     - The reset synchronizer's last two stages are plain flip-flops, so assertion is
       synchronous too and every port changes at an edge. Pulses shorter than a cycle are
       still caught by the two clearing stages.
     - ``test=reset_clk``, ``test=reset_stall``, sign-off timing of the reset paths
   * - R12
     - With a toggle handshake, a ``clk`` reset alone can make the request and
       acknowledge toggles match and acknowledge a write that never happened.
     - high
     - Four-phase handshake, in which a ``clk`` reset can only drop the acknowledge
       level. ``reg_ack`` is also blocked while the ``clk`` reset, synchronized into
       ``reg_clk``, is active. The pending access is made after the reset.
     - ``test=reset_ack``
   * - R13
     - A transpose release check on the row pass's start, followed by a registered
       hand-over, cannot keep the 256-cycle period (276 cycles in the failing case).
     - medium
     - No check on the row pass at all. Column reads start in the cycle after a split's
       last write, and the order of the two engines keeps the half free by the next
       first write (plan "Transpose ownership").
     - ownership assertion in the RTL on every run, ``FIGURE region_cycles``
   * - R14
     - At two lanes the admission rule had two definitions, 16 cycles of lane work or
       8 words of split 3 left to read. With the five-word row buffer ahead of the lanes,
       8 words to read is up to 26 cycles of work, so the header comes 10 cycles earlier
       than the other reading and ``res_ready`` rises at a cycle the ports cannot tell.
     - medium
     - One rule, counted in reads (56 words of split 3 read at two lanes, 48 at four),
       stated in the interface, and the latency row that follows from it (93 cycles as
       measured, against 87 for an exact 16).
     - ``test=latency`` (``FIGURE latency_cycles`` against 720)
   * - R15
     - ``ID`` read 0x5451_0004, four lanes, in a 2-lane build.
     - medium
     - Bits 7:0 of ``ID`` give the lane count.
     - ``ID`` check at the start of every run
   * - R16
     - At a 156 um box the middle third of the west edge is 50.7 um of core, and the two
       stacked 28 um residual buffers need 56 um before halos.
     - medium
     - Input zone from 0.3 to 0.7 of the box.
     - floorplan targets script and the placement run at the 2-lane outline
   * - R17
     - The plan fixed the 2-lane box at the first synthesis, while the requirements fix
       the outline at RTL freeze, and it claimed a coder size for the notch.
     - medium
     - The lane change lifts the 4-lane freeze, and the box comes from the frozen 2-lane
       RTL. The coder-size claim is dropped.
     - floorplan log of the placement run at the 2-lane outline
   * - R18
     - ``reg_ack`` after ``rst_n`` falls: with ``rst_n`` falling just before a ``reg_clk``
       edge, an acknowledge can still be driven at the second edge, while the interface
       said it was held low from there.
     - medium
     - The interface gives the third edge (fourth with late resolution). The hardware is
       unchanged.
     - ``test=reset_ack`` (13 rounds of ``rst_n`` against a pending write)
   * - R19
     - A high-half table write held back by a ``clk`` reset and made after it would
       write a wrong entry if the staging register were reset.
     - medium
     - The interface states that the staging register has no reset, as built.
     - ``test=reset_ack``, table round
   * - R20
     - The first latency row read 91 cycles where the plan's own steps give 87.
     - low
     - Corrected, and 93 as measured with the rule of R14.
     - ``test=latency``
   * - R21
     - The header-slot margins were given as 150 and 300 cycles, where the plan's own
       figures give about 134 at four lanes and 300 to 304 at two.
     - low
     - About 130 and 300.
     - none needed, no slot is overwritten in use at either figure
   * - R22
     - The r01 column of the cell estimate added up to 80,764, not 80,773.
     - low
     - The 9 cells of the top level go into the last row.
     - none needed
   * - R23
     - The box derivation as written (core over 0.84, square root, plus 4.32 um) gives
       179.32 um for the 4-lane core, not 180.16, because the notch is 40% of the die's
       box, not the core's.
     - low
     - The plan gives the L core as ``(D - 4.32)^2 - (0.4 D)^2``, as the floorplan script
       computes it.
     - floorplan log of the placement run at the 2-lane outline

The 1.1 GHz grade was checked against the same plan before its build. It changes no
RTL, so the findings concern timing, power and the views. R27 came from the timing of
its build in run r12.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - At 909 ps the release database misses setup by 59 ps on 198 datapath endpoints
       (quantizer reconstruction and squares, secondary transform), through 20 LVT
       cells of drive 1 and 2 and 50 ps of clock skew against the path.
     - high
     - SLVT on the worst path to each endpoint below the grade's margin, after placement,
       before the tree's and the global route's repair and in the functional ECO rounds.
     - run r10 (the release database closed at 2.4% SLVT); run r12, sign-off ``slack`` of
       grade 1100: setup +13.4 ps at SS with 1.9% SLVT
   * - R25
     - At about 10% more power the block's own VDD drop would rise from 2.08% to about
       2.3%, and the chip would lose part of the 0.92% it was promised. Most of the drop
       at the transpose buffer is lost on M8, between the M7 strap above it and the
       nearest M9 pin.
     - medium
     - A second M8 pair halfway between the chip-grid pairs, in both grades.
     - run r12, sign-off ``ir``: VDD 1.49% and VSS 1.47% at grade 1000, 1.83% and 1.58%
       at grade 1100 (82.9 mW)
   * - R26
     - The chip times scan shift as well, and only functional-mode models were handed
       over, so the shift paths at the block's ports could not be timed at the top.
     - medium
     - Shift-mode models at SS and FF, with their own Liberty check and a bad copy that
       must fail.
     - run r12, ``make handoff-check handoff-bad`` of both grades: the four Liberty
       checks pass, 8 of 8 bad views rejected
   * - R27
     - The detailed route of the shift-mode ECO round can take back a hold repair. On
       grade 1100 (run r12) a port path from ``reg_wdata[25]`` read +10.0 ps at FF when
       repaired and -7.1 ps once routed, because its stripped net came back shorter than
       the route whose delay the repair had counted on. The shift models, written with
       ``scan_en`` free, would then ask the chip for 7 ps of hold past the budget.
     - medium
     - ECO round 4: shift-mode hold again on the routed database, with the constraints as
       given and only below the 10 ps margin; nothing to repair leaves the database as it
       is.
     - run r12: ``eco4`` report (grade 1100: -7.1 ps to +10.1 ps; grade 1000: nothing to
       repair), ``make liberty-check`` shift at FF of both grades

The four-lane derivative was checked against the plan and the budgets before its first
layout. It changes no RTL either, and its findings concern the margins at global route,
the shared inputs of the released block, the drop share and CI. Each is covered by run
r13, or by sign-off at the derivative's closure for release 1.2 where the table says so. R33 came
from the first sign-off of the derivative (run r14), and R34 from the clock tree of run r13.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - The four-lane derivative judged at -45 ps of setup at global route would leave
       closure a gap that no later stage has closed here. The later stages gained only
       9 to 20 ps on the two-lane grades (run r12), and four-lane run r04 lost 18.9 ps in
       an ECO round.
     - medium
     - The derivative is judged at global route with setup at 0 ps or better after
       repair and no overflow. The lanes are seeded in boxes along the data flow.
     - run r13: setup +1.1 ps after repair at SS (from -44.0 ps before it), hold +10.0 ps
       at FF, no overflow; ``make path-readout LEVEL=staurolite_tq4``. Run r15, sign-off
       ``slack``: setup +23.8 ps at SS with 1.0% SLVT, no change to synthesis or RTL
   * - R29
     - Each stall register also drives its unit's clock-gate enable, which is checked
       against the gate's early clock, and the gated branches get deeper at four lanes.
       A stall register far from its gate could miss that check while the data paths
       meet.
     - medium
     - The readout names ``lvl_ready`` into every stall register, and each stall register
       into its clock-gate enable and the SRAM enables, with slack and skew. Sign-off
       times the gates' enables at closure.
     - run r13 at global route: ``lvl_ready`` into the stall registers +121.6 to +180.2 ps,
       stall registers into their clock-gate enables +491.6 to +681.8 ps, into SRAM
       enables +432.1 ps or more (``reports/path_readout.txt``). Run r15 on the final
       database with its SPEF (``make path-readout-final``): +146.8 to +191.0 ps,
       +509.0 to +686.5 ps and +473.9 ps or more; sign-off ``slack`` passes with the gates'
       enables timed
   * - R30
     - An RTL or shared-script change made for the derivative would rebuild the released
       block and invalidate its views and record.
     - high
     - The derivative needs no RTL change of its own: it builds the block's RTL. The
       derivative's outline, SRAM places, lane seeds and
       placement are in ``flow/staurolite_tq4/``, selected by ``LEVEL`` in the Makefile.
       Pins and grid are sourced from the block's scripts unchanged.
     - ``make floorplan`` of both grades after the change reran nothing (content stamps
       unchanged); ``scripts/floorplan_check.py`` gives the block's result unchanged on
       its placed database of run r12. Run r15 rebuilt both grades from synthesis with
       the shared scripts of release 1.2, and sign-off's ``rebuilt`` found all 12 views of
       each grade equal to those of release 1.1
   * - R31
     - The locked 3% of static drop would let the derivative take the chip grid's share.
       It draws more than the block (87.0 mW at four lanes in run r04).
     - medium
     - The derivative's own drop is held to release 1.0's 2.08% on VDD and 1.79% on VSS.
       The grid is the block's, with the chip grid's pitch and the second M8 pair.
     - run r13: estimate at global route at 87.0 mW, 1.73% on VDD and 1.51% on VSS
       (``make drop-estimate LEVEL=staurolite_tq4``). Run r15, sign-off ``ir``: 1.58% on
       VDD and 1.39% on VSS at 86.1 mW
   * - R32
     - No landing would check the derivative's configuration, lock and four-lane bench.
     - medium
     - CI runs ``signoff run signoff/staurolite_tq4.toml --only lock,design,bench``, and
       the derivative's synthesis, global placement, floorplan targets and ``--early``,
       beside the block's flows.
     - ``make ci`` on a clean clone (``runs/r13_tq4_place/record.rst``)
   * - R33
     - The tree builder hangs a flip-flop that joins no cluster on the branch net above
       the leaves. On the derivative's larger box that put the register-port synchronizer
       ``u_reg_if.u_req_sync.first_stage`` 98.8 um from its buffer, and sign-off read
       111 ps of clock slew there at TT (limit 60) in run r14. ``u_rd_est.tbl_done``
       hung 63.7 um out in the same way.
     - high
     - The derivative's tree step (``flow/staurolite_tq4/cts.tcl``) gives every register
       clock pin more than 50 um from its driver a chain of repeaters with at most 40 um
       of wire each, right after the tree is built and before the SRAM feeds, the
       branch balancing and the repair. The block's tree step is unchanged.
     - run r15, sign-off ``clocks``: 34.3 ps worst clock-pin slew at TT, 0 of 9,468 pins
       over
   * - R34
     - The SRAM clock pins of the derivative arrive 54 to 75 ps ahead of the register
       mean at SS (run r13), against 20 to 33 ps on the block. An early SRAM clock could
       cost setup into the SRAMs or hold out of them.
     - medium
     - None needed. The tree is left as it is, since the paths have the margin.
     - run r15 on the final database: SRAM clocks 40.1 to 68.3 ps ahead at SS and 22.5 to
       37.8 ps at FF (``make measure``); setup into the SRAMs +240.2 ps or more at SS,
       hold out of them +126.5 ps or more at FF, while hold into them (their 50 ps hold
       time) binds at +10.4 ps at FF (``make path-readout-final``)
   * - R35
     - The ``reg_clk`` domain enters reset at the first edge that shows a request. The
       port takes it, the ``clk`` side captures the access fields about three ``clk``
       cycles later, and a master that has dropped ``reg_req`` and changed the fields
       from that edge gets a table access or a ``CONTROL`` write it never asked for.
     - high
     - The request level clears at the edge at which the domain enters reset, so a
       request first seen at that edge is not taken (``rtl/reg_if.sv``, commit
       ``6a8805a``). The interface lets the master change the fields from that edge.
     - the second part of ``test=reset_reg``, which fails all eight rounds on a copy of the
       RTL before the fix, at two lanes (``clk`` at 1.0 and 0.909 ns) and four
       (``runs/r18_reset_reg/reset_reg_probe.txt``); run r17 built all three levels with
       the fix from synthesis, and run r18 signed each off on those databases with the run
       in sign-off's ``bench`` and ``gatesim``: both block grades SIGNOFF OPEN only on the
       deferred energy goal, the derivative SIGNOFF PASS, and PASS again with
       ``--release``
   * - R36
     - The hand-off promises the chip grid a share of the 3% drop limit, but sign-off
       bars only the locked 3%, so a rebuild with more drop would still pass and leave
       the chip less than promised.
     - medium
     - A goal on sign-off's figure ``ir_drop_pct`` in each level's configuration: at
       most 2.08% for the block (0.92% left to the chip) and 1.79% for the derivative
       (1.21% left). The locked file already sets ``limits.ir_drop_pct``, and sign-off
       refuses a second value from an including file, so the bar is a goal.
       ``scripts/integration_figures`` reads the bar and refuses to write the tables
       when a drop is over it.
     - sign-off ``goals`` in the ``--record`` runs of run r17 (block: 1.49% and 1.64%
       against 2.08; derivative: 1.58% against 1.79); ``make integration-figures-bad``
       stops the tables of each level on a copy of its configuration with the bar at
       0.01%

Known limits
------------

``reg_ack`` for an access made just before a ``clk`` reset can still rise at the first
two ``reg_clk`` edges after ``rst_n`` falls (the third with late resolution), because the
``clk`` reset state reaches the ``reg_clk`` domain through a two-stage synchronizer. The effect of such an access
may have been undone by the reset. Software that resets the ``clk`` domain alone must
rewrite ``CONTROL`` afterwards in any case.
