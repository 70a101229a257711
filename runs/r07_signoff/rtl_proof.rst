Run r07: cause of the open RTL proof
====================================

The ``rtl`` check pairs each register of the final netlist with one of the RTL, starts
both from the same state and proves their next states equal. An RTL register without a
partner starts from any value. In run r07 the check left 184 of 8,185 registers not
proved and 17 RTL registers without a partner. All of it goes back to the Booth digits
that the header slots hold.

Cause
-----

The estimator keeps lambda for each region parity in ``lambda_slot``, and every
quantizer lane keeps its scales in ``qscale_slot`` and ``dqscale_slot``, each as nine
radix-4 digits packed {negative, two, one}. The scales are unsigned 16-bit values, so
digit 8 is never two or negative, and its two and negative flags (bits 17 and 26 of
each 27-bit slot) are only ever loaded with zero. Because the power-up value of such a
register is undefined, Yosys treats it as that zero. That is right for the chip, but
the proof starts the RTL's copy from any value and cannot follow. It hit us in two
ways.

``lambda_slot`` is an array, and the memory pass of ``synth`` dropped the two zero bits
and numbered the other 25 from 0 (r07 synthesis log):

.. code-block:: text

   rd_est$staurolite_tq.u_rd_est.lambda_slot: removing const-0 lane 17
   rd_est$staurolite_tq.u_rd_est.lambda_slot: removing const-0 lane 26
   Adding EN signal on $memory\lambda_slot[0]$11494 ($dff) from module rd_est$staurolite_tq.u_rd_est
     (D = { \lambda_negative [7:1] \hdr_lambda [1] \lambda_two [7:0] \hdr_lambda [15] \lambda_one [7:1]
     \hdr_lambda [0] }, Q = \lambda_slot[0]).

The flip-flop named ``lambda_slot[0][17]`` therefore holds RTL bit 18 (the negative flag
of digit 0), and bits 17 to 24 of both slots were paired with the wrong RTL bits. Those
16 registers differ, and so do the 88 bits of the multiplier's carry-save pair that they
feed (``cost_sum_e4[44:1]`` and ``cost_carry_e4[45:2]``).

With the zero digits visible, synthesis also simplified the multipliers behind them. The
top three bits of ``cost_sum_e4`` became constant, ``cost[47]`` was merged into
``cost[46]``, and ``reconstruct_rows_q3[112]`` and ``[113]`` of both lanes became one
flip-flop:

.. code-block:: text

   Setting constant 1-bit at position 45 on $driver$cost_sum_e4 ($dff) from module rd_est$staurolite_tq.u_rd_est.
   Redirecting output \Q: \cost [47] = \cost [46]
   Redirecting output \Q: \quant_lanes[0].u_lane.reconstruct_rows_q3 [113] = \quant_lanes[1].u_lane.reconstruct_rows_q3 [113]

The RTL's copies of these bits depend on the free digit bits, so they have no partner,
and the registers behind them are unmatched: ``cost[46:45]``, all of
``u_split_cmp.dec_cost`` and ``dec_split`` (50), and the ``reconstruction_q4`` bits of
both lanes (30). The other ten RTL registers without a partner are ``sum_q1[1:0]`` of
the secondary lanes, ``second_rows_q[0]`` of the four transform lanes and
``quantize_rows_q2[0]`` of the quantizer lanes. Synthesis dropped them, and the check
reports nothing behind them.

Fix
---

``flow/synth.tcl`` (commit ``2550f4f``) now maps the RTL arrays to flip-flops right
after ``proc``, so each slot bit keeps its RTL index. The recoders of lambda and of
both scales (``u_lambda_recoder``, ``u_qscale_recoder``, ``u_dqscale_recoder``) keep
their boundary until mapping, so synthesis does not see the zero digits, and the slot
bits and the multiplier logic behind them stay as the RTL has them. The recoders inside
the squarers are still flattened.

Each row below is one synthesis of the r07 RTL, taken through ``flow/floorplan.tcl``
(scan flip-flops swapped in) and ``signoff run --only rtl`` on that database. Cells
are the total of ``cells_by_unit.txt`` and area is the chip area of ``stat.txt``, SRAM
macros included. The first row is the r07 synthesized netlist
itself. It gave two more unmatched registers than the r07 run, where
``reconstruction_q4[14:13]`` of lane 0 were undecided. The ``-keepdc`` rows spell out
the ``synth`` script so that the optimization passes keep don't-care values.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - rtl
     - Differ / unmatched / on random cycles
     - RTL registers without partner
     - Cells
     - Area with macros (um2)
     - Flip-flops
   * - r07
     - fail
     - 104 / 82 / 0
     - 17
     - 54,949
     - 10,478.6
     - 7,855
   * - arrays mapped first
     - fail
     - 0 / 81 / 2
     - 16
     - 54,853
     - 10,467.1
     - 7,855
   * - arrays mapped first, header recoders kept (committed)
     - pass
     - 0 / 0 / 27
     - 10
     - 54,769
     - 10,482.4
     - 7,886
   * - arrays mapped first, all five recoders kept
     - pass
     - 0 / 0 / 27
     - 10
     - 54,943
     - 10,483.2
     - 7,886
   * - arrays mapped first, ``-keepdc`` on every optimization
     - pass
     - 0 / 0 / 25
     - 0
     - 56,242
     - 10,652.5
     - 7,906
   * - arrays mapped first, ``-keepdc`` on ``opt_dff`` and ``wreduce``
     - pass
     - 0 / 0 / 25
     - 0
     - 56,757
     - 10,689.7
     - 7,902

The check on the committed netlist:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 634 s
         note: not a full proof: 27 of 25218 compare points rest on 20000 random cycles
         (u_quant.quant_lanes[0].u_lane.dqscale_slot[17], u_quant.quant_lanes[0].u_lane.dqscale_slot[26],
         u_quant.quant_lanes[0].u_lane.dqscale_slot[44] and 24 more)

The 27 points are the zero digit bits of the slots (17, 26, 44 and 53 in the packed
lane slots), their copies in ``quantize_digits_q1``, ``reconstruct_rows_q3[114]`` of
each lane and ``cost_carry_e4[46]``. The ``-keepdc`` trials keep every register the RTL
has, but they also keep constant registers without an enable (``cost_carry_e4[1]``, for
example), and the column transform alone grows by 600 to 700 cells. The committed
netlist fills 54.1% of the L core at the floorplan, as the r07 netlist does, against
55.0% and 55.2% for the ``-keepdc`` trials.

Each floorplan database was timed in functional mode at SS with ideal clocks and no
wires. The worst slack is not a useful guide here, because the synthesis that changed
only the arrays moved the quantizer's reconstruction stage from +84.8 to +8.1 ps,
although none of those arrays lies in that stage. The committed netlist reads
+75.5 ps. Keeping the squarers' recoders gave -87.2 ps at ``square_sum``, so those
recoders stay flattened.

Not checked
-----------

``signoff run --only size`` passes on the new netlist. It has not been placed, routed
or taken through the ECO rounds, so its timing with wires, ``structure`` (the floorplan
database has no scan chains yet), ``gatesim``, ``equiv``, the bench, the scan flush and
a full sign-off run are still to come at the next rebuild. The proof above ran on a
floorplan database, not on a final one.

Result
------

Run r09 (``runs/r09_release``) rebuilt the block from this synthesis and passed
``rtl`` on its final netlist (7 of 7 items), with the other checks above in the same
full sign-off run. The proof left 27 of 25,218 compare points, all bits of the
quantizer's ``dqscale_slot``, to 20,000 random cycles.
