Staurolite-TQ plan
==================

Staurolite-TQ is the transform, secondary-transform, quantization and split-decision
engine of an AVS2 encoder. For each 16x16 residual region it computes four candidate
splits (one 16x16 TU, four 8x8, four 16x4 and four 4x16), quantizes them, estimates
distortion and rate, and sends the levels of the cheapest allowed split to the entropy
coder. It is one flat ASAP7 hard macro, ``staurolite_tq``, with an L-shaped outline,
running at 1.0 GHz with two transform lanes and taking one region every 512 cycles.

This document is the specification. Ports, stream formats, registers and reset
behaviour are in :doc:`interface`. The reference model (``model/tq_model.py``) follows
this document and is the authority for every result bit.

Function
--------

Splits and TUs
~~~~~~~~~~~~~~

The splits are numbered in the order the engine computes them and the order the
compare prefers them on a tie.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Split
     - TU (W x H)
     - TUs
     - TU placement in the region
   * - 0
     - 16x16
     - 1
     - the whole region
   * - 1
     - 8x8
     - 4
     - raster order: top left, top right, bottom left, bottom right
   * - 2
     - 16x4
     - 4
     - stacked, TU ``t`` holds rows ``4t`` to ``4t+3``
   * - 3
     - 4x16
     - 4
     - side by side, TU ``t`` holds columns ``4t`` to ``4t+3``

Primary transform
~~~~~~~~~~~~~~~~~

The transform of a TU with residual ``X`` (H rows, W columns) is a row pass followed by
a column pass, each with rounding, an arithmetic right shift and a clip to 16 bits:

.. math::

   Y[r][u] = \mathrm{clip16}\Big(\big(\textstyle\sum_c M_W[u][c]\,X[r][c] + 2^{s_1-1}\big) \gg s_1\Big),
   \quad s_1 = \log_2 W

   C[v][u] = \mathrm{clip16}\Big(\big(\textstyle\sum_r M_H[v][r]\,Y[r][u] + 2^{s_2-1}\big) \gg s_2\Big),
   \quad s_2 = \log_2 H + 5

``clip16`` limits to -32768..32767. The shifts are those of the AVS2 reference encoder
for 10-bit video (forward transform routines of the xavs2 encoder, with ``LIMIT_BIT`` 16
and ``FACTO_BIT`` 5), which give 4 and 9 for 16x16, 3 and 8 for 8x8, 4 and 7 for 16x4,
and 2 and 9 for 4x16. The reference encoder truncates the 16-bit result where this design clips.
The clip only acts on inputs outside the 11-bit residual range of real video.

``M_N`` is the N-point AVS2 integer DCT (IEEE 1857.4, the integer transform matrices,
as tabulated in the xavs2 encoder). Row ``k`` of ``M_16`` for even ``k`` is row ``k/2``
of ``M_8`` mirrored, and row ``k`` of ``M_8`` for even ``k`` is row ``k/2`` of ``M_4``
mirrored. Every matrix is therefore given by these 15 constants:

.. list-table::
   :header-rows: 1

   * - Use
     - Values
   * - ``M_4`` rows 0 to 3, first half
     - (32, 32), (42, 17), (32, -32), (17, -42)
   * - ``M_8`` odd rows 1, 3, 5, 7, first half
     - (44, 38, 25, 9), (38, -9, -44, -25), (25, -44, 9, 38), (9, -25, 38, -44)
   * - ``M_16`` odd rows 1, 3, ..., 15, first half
     - (45, 43, 40, 35, 29, 21, 13, 4), (43, 29, 4, -21, -40, -45, -35, -13),
       (40, 4, -35, -43, -13, 29, 45, 21), (35, -21, -43, 4, 45, 13, -40, -29),
       (29, -40, -13, 45, -4, -43, 21, 35), (21, -45, 29, 13, -43, 35, 4, -40),
       (13, -35, 45, -40, 21, 4, -29, 43), (4, -13, 21, -29, 35, -40, 43, -45)

The second half of an even row repeats the first half mirrored, and that of an odd row
repeats it mirrored and negated: ``M[k][N-1-i] = (-1)^k M[k][i]``.

Secondary transform
~~~~~~~~~~~~~~~~~~~

For an intra region (header bit ``intra``) the low-frequency 4x4 corner ``C[0..3][0..3]``
of every TU of every split is transformed again, first down the columns and then along
the rows, each time with a rounding of 64, a shift of 7 and ``clip16``:

.. math::

   V[i][j] = \mathrm{clip16}\big((\textstyle\sum_k S[i][k]\,C[k][j] + 64) \gg 7\big)

   C'[j][i] = \mathrm{clip16}\big((\textstyle\sum_k S[i][k]\,V[j][k] + 64) \gg 7\big)

with the AVS2 secondary transform matrix (as tabulated in the xavs2 encoder)

.. code-block:: text

   S = [ 123  -35   -8   -3 ]
       [ -32 -120   30   10 ]
       [  14   25  123  -22 ]
       [   8   13   19  126 ]

The reference encoder applies each direction only for some intra prediction modes and
neighbour availability. The engine has no prediction mode, so it applies both for every
intra TU. Inter regions skip this step.

Quantizer
~~~~~~~~~

Each coefficient ``c`` (after the secondary transform where it applies) is quantized with
the deadzone rounding of the AVS2 reference encoder:

.. math::

   a = |c|, \quad q = 16 \text{ (16x16) or } 17 \text{ (other splits)}

   o = \lfloor 5 \cdot 2^{q + \mathrm{intra}} / 31 \rfloor

   \ell = \min\big((a \cdot \mathrm{qscale} + o) \gg q,\ 32767\big), \quad \mathrm{level} = \mathrm{sign}(c)\,\ell

``q`` is the reference encoder's ``15 + LIMIT_BIT - (bit depth + 1) - log2 size`` with a
TU size of 16 for 16x16 and 8 for the three splits of 64-sample TUs. The offset is 10/31
of a step for intra and 5/31 for inter. For example, with ``qscale`` 16384 (step 4) and
inter, ``o`` = 10570 and ``c`` = -9 gives ``(9 x 16384 + 10570) >> 16`` = 2, so the level
is -2.

Reconstruction and distortion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reconstructed magnitude and the squared error of each coefficient are

.. math::

   p = \mathrm{ds} + 1 \text{ (16x16) or } \mathrm{ds} \text{ (other splits)}

   \hat a = \min\big((\ell \cdot \mathrm{dqscale} + (2^p \gg 1)) \gg p,\ 32767\big)

   d = (a - \hat a)^2

``ds`` is the header's ``dqshift`` and ``2^p >> 1`` is zero for ``p`` = 0. This follows
the reference decoder's dequantization (shift ``IQ_SHIFT + log2 size - 5`` when
``ds = IQ_SHIFT - 2``) on the magnitude. The decoder rounds the signed product, so it
reconstructs one less for a negative level whose product lies exactly halfway.

The distortion ``D`` of a split is the sum of ``d`` over its 256 coefficients, times 4
for split 0. The 2-D transform gain is 2 for 16x16 TUs and 4 for the other three
(``32 sqrt(W) x 32 sqrt(H) / 2^(s1 + s2)``), so a 16x16 coefficient error stands for
twice the residual error of a 64-sample TU's. Scaling split 0's squared error by 4 puts
all splits in one domain before the compare, without rounding. ``D`` is below
2\ :sup:`40`.

Rate model
~~~~~~~~~~

Rates are in 1/32 bit and come from two tables that software loads (see the interface).
The model has two levels. A coefficient group (4x4 coefficients) is either skipped, at
the cost of one group flag, or coded, at the cost of the flag and of each coefficient in
it.

A coefficient of level magnitude ``l`` at column ``j`` (0 to 3) of group ``(gr, gc)``
(group row and column inside its TU) of split ``s`` costs

.. math::

   \mathrm{ctx_0} = 32 s + 4 (gr + gc) + j

   R_c = T_0[\mathrm{ctx_0}][\min(l, 3)] + \begin{cases} 64 \lfloor \log_2 (l - 2) \rfloor & l \ge 3 \\ 0 & l < 3 \end{cases}

A word of table 0 holds four 16-bit rates of one context: bits 15:0 for level 0, 31:16
for level 1, 47:32 for level 2, and 63:48 for the base cost of levels of 3 and more, sign
included. Above 2, the level is coded as an order-0 Exp-Golomb suffix of ``l - 3``,
whose length beyond its first bit is ``2 floor(log2(l - 2))`` bits. The engine finds
``floor(log2(l - 2))`` as 15 minus the leading-zero count of ``l - 2`` as a 16-bit number.
So levels 0, 1, 2, 3, 4 and 40 cost ``T0[0]``, ``T0[1]``, ``T0[2]``, ``T0[3]``,
``T0[3] + 64`` and ``T0[3] + 320``.

Because the context depends on the group and the column only, and never on the row
inside the group, the four coefficients of one group column share one word. The engine
takes one group column per word, so table 0 is read once a word and the read serves
both phases of the word (see below). Context numbers reach 111, inside the 128 words of
table 0.

A group is coded when any of its levels is not zero. Its rate is

.. math::

   \mathrm{ctx_1} = 32 s + 8 gc + 2 gr + \mathrm{prev}

   R_g = \begin{cases} T_1[\mathrm{ctx_1}].\mathrm{coded} + \sum R_c & \text{coded} \\ T_1[\mathrm{ctx_1}].\mathrm{skip} & \text{skipped} \end{cases}

where ``prev`` is 1 when the group before it in the same TU (in the order below) was
coded, and 0 for the first group of a TU. A word of table 1 holds the skip rate in bits
15:0 and the coded rate in bits 31:16, and bits 63:32 are not used. Table 1 is read once
a group. The rate ``R`` of a split is the sum of ``R_g`` over all its groups, below
2\ :sup:`27`.

Cost and decision
~~~~~~~~~~~~~~~~~

The cost of a split is ``D + lambda x R``, an exact unsigned integer below 2\ :sup:`44`.
The compare takes the splits allowed by the mask (a zero mask counts as ``4'b0001``) and
chooses the one of least cost. On equal cost the earlier split in the table above wins,
so the larger TU is preferred and 8x8 goes ahead of 16x4 ahead of 4x16.

Coefficient order
~~~~~~~~~~~~~~~~~

Everything after the column pass, and the level stream, uses one order, called
coding-group order. The TUs of a split come in raster order. Inside a TU the groups come
column of groups by column of groups (``gc`` outer), top to bottom (``gr`` inner).
Inside a group the four columns come left to right, one word each, and the word holds
the four rows of that column as lanes 0 to 3. So a group takes exactly four consecutive
words, and the low-frequency corner is the first group of each TU.

The word index ``i`` (0 to 63) of a split is ``16 t + 4 (gc · H/4 + gr) + j`` for TU
``t``, group ``(gr, gc)`` and column ``j``.

Engine
------

Lanes and throughput
~~~~~~~~~~~~~~~~~~~~

The lane count ``LANES`` of the transform, secondary-transform, quantizer and
estimator units is a parameter of the package (``tq_pkg``), set by the define
``TQ_LANES``. It takes 2 or 4, and the block is built at 2. A unit makes ``LANES``
coefficients a cycle, so a 64-bit memory word of four values is taken or made over
``4 / LANES`` cycles, called the phases of the word. Phase ``p`` holds values
``LANES p`` to ``LANES p + LANES - 1`` of the word, so at two lanes bits 31:0 travel in
phase 0 and bits 63:32 in phase 1. At two lanes a split of 64 words takes 128 cycles in each
pass and a region 512, which is the region period. At four lanes the figures are 64 and
256. Eight lanes would need two memory words a cycle, which the macros cannot give.

The first synthesis at four lanes counted 80,773 cells against the 48,000 estimate
(run r01). Its per-unit table put most of the excess in the row, column and quantizer
lanes, whose size follows the lane count. The requirements accept 2 to 8 lanes, with
throughput in proportion, so the block is built at 2 lanes, the count nearest to the
estimate. It takes one region every 512 cycles and must send a region's first level
within 720 cycles of its last residual sample. The 4-lane build stays legal and passes
the testbench.

.. list-table:: Cells by unit: the 4-lane count of run r01, the 2-lane estimate made from it, the first synthesis at two lanes (run r05), the release synthesis at two lanes (run r12) and the block's RTL at four lanes (run r13, the derivative)
   :header-rows: 1
   :widths: 18 10 10 10 10 10 32

   * - Unit
     - r01, 4 lanes
     - estimate
     - r05, 2 lanes
     - r12, 2 lanes
     - r13, 4 lanes
     - What scales
   * - ``row_xform``
     - 15,383
     - 9,400
     - 9,771
     - 9,752
     - 15,414
     - four lanes of about 3,000 cells become two
   * - ``col_xform``
     - 27,165
     - 19,600
     - 19,224
     - 19,257
     - 27,253
     - two lanes of about 3,800 cells go, the 2,048-bit strip ring stays
   * - ``quant``
     - 18,471
     - 9,900
     - 9,745
     - 9,890
     - 19,024
     - two of the four quantizer lanes, and a 32-bit register of the first phase's levels
   * - ``sec_xform``
     - 9,069
     - 5,700
     - 5,832
     - 5,754
     - 8,981
     - two of the four secondary lanes; the delay line keeps its bits (deeper, half as wide)
   * - ``rd_est``
     - 6,246
     - 5,500
     - 5,595
     - 5,680
     - 6,356
     - two magnitude bins and rate adders instead of four
   * - other units and SRAM wrappers
     - 4,439
     - 4,439
     - 4,436
     - 4,436
     - 4,439
     - unchanged (9 cells of the top level among them)
   * - total
     - 80,773
     - 54,500
     - 54,603
     - 54,769
     - 81,467
     -

The first synthesis at two lanes counts 54,603 cells, within 0.2% of the estimate and
14% over the 48,000 of the requirements. The remaining excess is in the column pass,
whose strip ring and its read multiplexers do not scale with the lanes, and in the
quantizer's multipliers. The function is neither padded nor cut, and 54,603 replaces
48,000 as the estimate that the floorplan and the power figures start from.

The four-lane derivative (see below) is the block's RTL at four lanes. Its first
synthesis (run r13) counts 81,467 cells, 694 more than run r01 on the older RTL, and
15% under its planned size of 96,000.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Unit
     - Module
     - Function
   * - input
     - ``res_in``
     - header capture and header slots, residual buffer writes, word counts, admission
   * - row pass
     - ``row_xform``
     - region and split sequencing, residual reads, row-transform lanes, transpose writes
   * - column pass
     - ``col_xform``
     - transpose reads into two strip buffers, column-transform lanes
   * - secondary
     - ``sec_xform``
     - 4x4 secondary transform of the corner group, fixed delay for every phase
   * - quantizer
     - ``quant``
     - deadzone quantizer lanes, reconstructions and squared errors, candidate writes
   * - estimator
     - ``rd_est``
     - rates from both tables, group flags, distortion and rate sums, lambda times rate
   * - compare
     - ``split_cmp``
     - mask, least cost, tie order, decision
   * - output
     - ``lvl_out``
     - decision beat, candidate store reads, two-entry output buffer
   * - register port
     - ``reg_if``
     - request and acknowledge, clock crossing, control, status, table accesses
   * - control
     - ``tq_ctrl``
     - reset synchronizers, stall registers, regions in flight

The transform lanes follow the even/odd butterfly of the reference encoder. A lane that
makes frequency ``k`` needs only ``E[i] = x[i] + x[N-1-i]`` (even ``k``) or
``O[i] = x[i] - x[N-1-i]`` (odd ``k``), at most eight terms. An output word holds
frequencies ``4q`` to ``4q+3``, and lane ``k`` makes frequency ``4q + LANES p + k`` in
phase ``p``. So at either lane count the even lanes always make even frequencies and the
odd lanes odd ones, and each lane's constant table is indexed by the size and by
``g = 4q / LANES + p``, the lane group (0 to ``N / LANES - 1``). Each product multiplies a data term by a constant from the matrix,
recoded as radix-4 Booth digits and stored that way, so a product is four partial
products and a lane sums 32 of them in a compressor tree before one carry-propagate
adder, the rounding and the shift. This is the multiplier structure of "Design and
verification of the half-precision floating point processor" (section 2.2: radix-4
Booth recoding and a Wallace tree), here with one operand from a table. The quantizer
and reconstruction multipliers recode the header's scales the same way, and the squared
error uses a Booth squarer with its own compressor tree. The rate tail uses a
leading-zero detector built from 2-bit units as in "Design and Implementation for a
Integer-Float ALU" (section 3, leading-zero detection).

Row pass
~~~~~~~~

The row engine takes regions in arrival order and the splits of a region in order. For
each TU it reads the residual rows from the region's residual buffer, at most one word
(four samples) a cycle, and computes ``W/4`` output words per row. The reads of split
``s`` go TU by TU and row by row, so a row of ``W`` samples takes ``W/4`` reads and
``W/2`` cycles of lane work at two lanes. Reads run ahead of the lanes into a five-word
row buffer and stop while it has no room. An output word is made in two consecutive
lane cycles, and the results of phase 0 wait in a 32-bit register until phase 1
completes the word. The word is then written to transpose half ``s mod 2`` at address
``16 t + r (W/4) + q`` (``q`` is the group of four horizontal frequencies), so the row
engine writes at most one word every second cycle.

Split 0 follows the arrival of the region. The row engine reads residual word ``w`` of
the region being written only after the cycle in which word ``w`` was written, and
otherwise waits. Splits 1 to 3 read the complete region.

Column pass
~~~~~~~~~~~

When the row engine has written the last word of split ``s``, it signals the column
engine, which reads the split from the transpose half strip by strip, one word every
second cycle (every cycle at four lanes) and without a pause. A strip is four adjacent
columns of one TU, so it takes ``H`` words. The words land in a ring of 32 rows, where
each split starts at row 0, so the ring holds two strips of 16 rows or more of the
shorter ones. While one strip is loaded, the column lanes work on another. For each
strip the lanes make the words of the strip's groups in coding-group order, one column
a word, two vertical frequencies of that column a cycle. That is ``2H`` cycles a strip,
the same time as the strip's reads, so a split takes 128 cycles of reads and 128 of
lane work, one strip apart. The words leave as a stream of phases, phase 0 (the lower
two frequencies) in the cycle before phase 1.

A strip's rows are written again only after the lanes have finished with it. Within a
split a strip lands in ``2H`` cycles and the lanes spend ``2H`` cycles on the strip
before it, so two strips never overlap. Where a split with shorter strips follows one
with longer strips (16x16 then 8x8), the lanes can lag the landing by up to one long
strip. The ring still has room, because the next split starts at row 0 and its strips
reach the rows of the lagging strip only 32 landed rows later. A count assertion in the
RTL checks the ring at every landing.

Transpose ownership
~~~~~~~~~~~~~~~~~~~

A transpose half belongs to the row pass from the first write of a split until that
split's last write, and to the column pass from the cycle after the last write until its
last read. The two engines keep this without any handshake:

* The column engine starts reading split ``s`` in the cycle after its last write
  (cycle ``L_s + 1``) and reads 64 words, one every second cycle without a pause, so its
  last read is at ``L_s + 127``.
* The row engine writes at most one word every second cycle, so the 64 writes of split
  ``s + 1`` end at ``L_{s+1} >= L_s + 128``, and the first write of split ``s + 2``,
  which uses the same half, comes at ``L_s + 130`` or later. The column engine is free
  for split ``s + 1`` at ``L_{s+1} + 1 >= L_s + 129``, after its last read of split
  ``s``.

So a half is read for the last time at least two cycles before it is written again, at
any input rate and any stall pattern (a stall holds both engines). At four lanes the
same argument, with one word a cycle, gives ``L_s + 64``, ``L_s + 65`` and one cycle. Note that the row
engine never waits for a half. It starts a split as soon as it has the data, and the
order above guarantees the half is free by its first write. An assertion in the RTL
checks every write and read against the ownership, and the testbench runs it on every
case.

Secondary transform, quantizer and estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These follow the column engine as one stream of phases, each with its region parity,
split, word index and phase. The two phases of a word come in order, and inside a strip
in consecutive cycles. The secondary transform delays every phase by the same number of
cycles, 11 at two lanes and 7 at four. For the first group of an intra TU it holds phase 0 of each column, and once
phase 1 is in, its two lanes make the column's four vertical results in two cycles,
rows 0 and 1 first. After the fourth column they make the horizontal results, one
phase of one output column a cycle, and put them back in their places in the stream.
Columns arrive every second cycle and take the lanes for two, so the vertical pass keeps
up, and the eight cycles of the horizontal pass end long before the next TU's first
group, 32 phases later at least.

The quantizer's two lanes quantize, reconstruct and square one phase a cycle. Phase 0's
levels wait in a register, and at phase 1 the whole word of levels is written to the
candidate store of its region (address ``64 s + i``). The levels and the phase's summed
squared error go on to the estimator. The estimator reads table 0 at the word's context
with phase 0, one cycle ahead of it, and table 1 with the first phase of a group. The
wrapper's hold register keeps the read word, so phase 1 meets the same table word even
after stalled cycles between the phases. It adds the rates of each phase, keeps the
group's coded flag for the next group's context (a group is coded when a level of any
phase of its four words is not zero), and sums ``D`` and ``R`` for the split. After the
split's last phase it forms ``D + lambda x R`` and passes it to the compare, which
decides once the fourth cost of a region is in.

Output and stall
~~~~~~~~~~~~~~~~

The output unit sends the decision beat and then reads the chosen split's 64 words from
the candidate store. Beats enter a two-entry output buffer whose head register drives
``lvl_valid`` and ``lvl_data``. When the head is refused (``lvl_valid`` high,
``lvl_ready`` low at an edge), the stall registers are set for the next cycle. They are
the registered ready: one copy for each unit group, each sampling ``lvl_ready`` and the buffer state
directly and each placed with its own unit group. A stall register drives its group's
clock-gate enable and SRAM enables, and the copy in the input unit is ``res_ready``
itself. In a stalled cycle nothing in the engine moves, and the buffer holds the refused
beat and at most one more, which the engine pushed at the edge of the refusal.

After a stalled cycle the buffer holds at most one beat once the head is taken, so the
engine can push again. The buffer never holds more than two beats, and the engine loses
exactly one cycle for each refused beat.

A stall can fall between the two phases of a word in any unit. The registers that hold
a word's first phase (the row and quantizer result registers, the secondary transform's
held column) are on their unit's gated clock, and SRAM read data is kept by the
wrappers' hold registers, so a stall at either phase neither drops nor repeats a value.
A ``clk`` reset at either phase clears every unit's valid bits and phase state with the
rest of the engine and discards the half-made word with its region, as for any reset.

Header slots
~~~~~~~~~~~~

A region's header fields are kept in one of two slots, chosen by the region's parity
(region number modulo 2). Every unit that uses a field keeps its own two-slot copy,
loaded when the header is taken, and selects it by the parity carried with each word.
Scale and lambda thus switch at each unit's own region boundary. A slot is reused only
by the region two later, whose header can be taken only when the row engine has at most
16 cycles left on the region before it. At two lanes the older region has then left
the quantizer by about 300 cycles (about 130 at four lanes) and its costs are computed,
so no field is overwritten in use. The quantizer keeps one copy of each scale per lane, already in Booth digits, so
the scale nets fan out to one lane each.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_res_buf0``, ``u_res_buf1``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - residual ping-pong, region ``n`` in buffer ``n mod 2``
   * - ``u_tp_buf0``, ``u_tp_buf1``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - transpose halves, split ``s`` in half ``s mod 2``
   * - ``u_cand0``, ``u_cand1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - candidate stores, all four splits' levels of region ``n`` in store ``n mod 2``
   * - ``u_rate0``, ``u_rate1``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - rate tables 0 and 1

Each macro sits behind a wrapper (``sram_1r1w_64x64``, ``sram_sp_256x64``,
``sram_sp_128x64``) with a model of our own, since the kit's models have other ports or
none. The models drive ``rd_out`` unknown in a cycle after the enable was low, so each
wrapper keeps the last read word in a hold register on the free-running clock. The
wrapper output is the macro output in the cycle after a read and the held word after
that, and the first register behind it is on its unit's gated clock. A stall therefore
neither drops nor repeats a read word. In the 1R1W models a read of the address being
written returns the old word, and no such read happens (see the interface). Together
the macros cover 3,063 um\ :sup:`2`.

Latency
-------

Latency runs from the edge that takes a region's last residual beat to the edge that
takes its first level beat, with ``lvl_ready`` high and the source offering a beat every
cycle. The limit is 360 cycles at four lanes and 720 at two. The steps at two lanes:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - 2 lanes
     - 4 lanes
   * - row engine behind the arrival of split 0 (admission rule, 128 cycles of lane work
       for 64 cycles of arrival), and its 7-cycle pipeline
     - 93
     - 23
   * - row passes of splits 1 to 3
     - 384
     - 192
   * - column pass of split 3, from its last transpose write to its last output phase
       (one 16-word strip landed, 128 cycles of lanes, 6-cycle lanes)
     - 165
     - 86
   * - secondary transform (11 and 7), quantizer (6) and estimator (5)
     - 22
     - 18
   * - compare and decision beat
     - 3
     - 3
   * - first level word read and output buffer
     - 3
     - 3
   * - total
     - 670
     - 325
   * - margin
     - 50
     - 35

The testbench's ``latency`` run measures 670 cycles at two lanes (run r05) and
325 at four (commit ``bc3eb5d``), the totals of this table.

The row engine can only follow the arrival of split 0 if the region is not taken earlier
than it can be worked on. Otherwise the last beat arrives early and its latency grows by
the time the region waits. The input therefore takes a header only when the row engine
is near the end of the regions it has, and the residual ping-pong covers that overlap.
The rule is counted in reads: a header can be taken once the row engine has read 56 of
the 64 words of split 3 at two lanes, or 48 at four. At four lanes that leaves
16 cycles of lane work. At two lanes it leaves up to 26, because the five-word row
buffer runs ahead of the lanes, which is why the first row of the table is 93 cycles
and not the 87 that an exact 16 would give. With that rule the row engine never waits for data while the
source keeps up, so the period stays at 512 cycles (256 at four lanes). At two lanes the
source is faster than the row engine, so the last beat arrives about 90 cycles before
split 0 is done.

Clocks, resets and clock gating
-------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 1.0 ns (grade 1000), 0.909 ns (grade 1100)
     - everything but the register port front end
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns
     - register port front end, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Timed
   * - ``func``
     - ``constraints/func.sdc``
     - both clocks at speed, ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - both clocks at 5 ns from the tester, ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n``
       and ``reg_rst_n`` held at 1

The block is built in two speed grades from the same RTL, outline, macro and pin
placement. Grade 1000 runs ``clk`` at 1.0 GHz and is the default. Grade 1100 runs it at
1.1 GHz (909 ps), where four instances take 8.59 million regions a second against the
7.78 million of 8K60 luma, about 10% of room for the entropy coder's backpressure. The
grade sets only the ``clk`` period. ``reg_clk`` stays at 250 MHz, scan shift at 200 MHz,
and the port budgets stay in ps, because the neighbours' delays do not shrink with this
block's clock. The one-period bounds on the crossings and the reset pins follow the
``clk`` period. ``flow/grades/GRADE.tcl`` holds the period and the knobs of the grade's
flow steps, and ``make GRADE=1100`` builds the faster grade into its own folder.

Each domain's reset pin goes through a four-stage synchronizer (wrapper ``reset_sync``).
The first two stages clear at once when the pin falls, so even a pulse shorter than a
cycle is seen, and the last two, plain flip-flops, make the assertion synchronous as
well as the release. The domain's logic therefore enters and leaves reset at clock edges
and every port changes at an edge. The two clearing stages use the kit's
asynchronous-clear flip-flop, which has no scan twin, so each has a scan mux in front
and sits inside a chain, never at its end. In ``test_mode`` the synchronizer output
follows the pin.

Each unit group has one clock gate (wrapper ``clock_gate``, the kit's ICG with its test
enable on ``scan_en``), enabled by the group's stall register or by reset. Crossings
between ``clk`` and ``reg_clk`` go only through two-flip-flop synchronizer wrappers
(``sync_bit``): the request and acknowledge levels and the ``clk`` reset state. The
access fields are held stable by the request and read in the ``clk`` domain only after
the synchronized request level rises.

The clock tree is built on M5 with BUFx16f at the root and BUFx12f to BUFx4f below,
and each clock gate's branch is balanced against the free-running one to keep the port
registers within the 30 ps window. The SRAMs are held out of the tree. Each SRAM clock
runs through a BUFx8 feed, placed beside the free-running tree buffer it taps, and a
driver at the SRAM's clock pins. The clock-tree stage moves the feed up the tree one
level at a time and keeps the level whose arrival comes nearest 30 ps ahead of the
register mean at FF. An early SRAM clock costs nothing, because the SRAM inputs have at
least 285 ps of setup slack at SS, while the SRAMs' hold time is 50 ps at every corner.
In run r06 one BUFx12f beside a level-2 buffer drove up to 75 um of wire into each
SRAM's pins, the SRAM clocks arrived up to 68 ps after the mean at FF, and 1,502 hold
cells stood ahead of SRAM inputs. In run r08 they arrive 15 to 33 ps before the mean at
FF, and in run r09 (release 1.0) 20 to 33 ps, with 173 hold cells ahead of SRAM inputs. The feed is a BUFx8 rather than a BUFx12f because six feeds load the root nets of
the free-running tree, and the larger input made the port registers later.

The scan chains are stitched once the tree is built. Each clock branch stays together,
its leaves follow each other in serpentine order in 40 um bands, and the flip-flops of
one leaf stay together, so that a scan link rarely sees the skew between two leaves
(346 links cross leaves, against 3,196 when the chains were ordered by location alone).

Floorplan
---------

The outline is the bounding box less a notch of 40% by 40% at its northeast corner,
drawn as a polygon die. The box is set at RTL freeze so that the synthesized cell area
plus the macro area fill 54% of the L-shaped core. Data flows from the west edge to the
inner corner of the L.

The notch is 40% of the die's box, and the core sits 2.16 um inside the die, so a box
of side ``D`` has an L core of ``(D - 4.32)^2 - (0.4 D)^2``. The 4-lane freeze (commit
``bc3eb5d``) had 10,829 um\ :sup:`2` of cells and the macros' 3,063 um\ :sup:`2`,
13,892 um\ :sup:`2` together. At 54% that needs an L core of 25,726 um\ :sup:`2`, which
gave a box of 180.16 um (run r02).

The change to two lanes lifted that freeze, and the outline was fixed again when the
2-lane RTL was frozen (commit ``351f6c7``), from its synthesized area by the floorplan
script's own derivation (run r05). Synthesis at two lanes with the scan flip-flops
swapped in gives 10,538 um\ :sup:`2` of cells and macros together, which needs an L
core of 19,515 um\ :sup:`2` at 54%. That is a ``box_size`` of 157.58 um, drawn as a
157.68 um box on the 0.27 um row grid with a 63.18 um notch. The L core is then
19,528 um\ :sup:`2`, and the die's bounding box 24,863 um\ :sup:`2`. The zones, macro
places, pins and grid follow the box by fraction or by query.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Zone
     - Place
     - Contents
   * - input
     - west edge, from 0.3 to 0.7 of the box
     - ``res_*`` pins (middle third), ``res_in``, both residual buffers with pins facing
       east
   * - row pass
     - west arm, north of the input
     - ``row_xform``
   * - transpose
     - near (0.35, 0.5) of the box
     - both transpose buffers, between the row and column zones
   * - column pass
     - south arm, west half
     - ``col_xform``, ``sec_xform``
   * - quantize and estimate
     - south arm, east half
     - ``quant``, ``rd_est``, both rate tables on the east edge, pins facing west
   * - output
     - below and left of the inner corner
     - ``split_cmp``, ``lvl_out``, both candidate stores, ``lvl_*`` pins on the notch's
       south and west edges near the corner
   * - register port
     - southwest corner
     - ``reg_*`` pins, ``reg_if``

Power grid
----------

Rails run on M1 and M2, straps on M5 to M7 over the core, and M8 and M9 straps on the
chip grid's pitch, with the M9 straps as the block's supply pins. M8 has a second pair
of straps halfway between the chip-grid pairs. In run r09 most of the worst VDD drop
(4.9 of 14.5 mV at the transpose buffer ``u_tp_buf0``) was lost on M8, on the way from
the M7 strap above the SRAM to the nearest M9 pin, because the VDD straps of M7 lie 4.4
and 6.4 um from those of M9. The extra pair halves that run and takes no signal track. Signals stay on M1 to
M7. The IR-drop figure is the block's own, from its M9 pins. The chip grid's drop to
those pins adds to it, so the 3% is shared between the two levels. Before the extra
pair, run r09 read 2.08% on VDD and 1.79% on VSS for the block at 1.0 GHz. With it, run
r17 reads 1.49% and 1.47% at 1.0 GHz (77.1 mW) and 1.64% and 1.58% at 1.1 GHz (82.9 mW).
Sign-off holds the block's drop on either rail to 2.08% by a goal on its figure
``ir_drop_pct`` (``signoff/staurolite_tq.toml``), so the chip grid keeps at least 0.92%
(see the integration notes).

Each SRAM's supply pins are M4 bars, which the grid reaches only where an M5 strap
crosses them. The core's M5 straps (0.12 um wide, one pair every 5.4 um) give too few
cuts for a macro's stated 2 mW: run r04 read 3.54% on VDD at the 64x64 SRAMs against
1.6% for any standard cell. Each SRAM therefore has a macro grid of its own, with M5
straps of the same width in pairs every 1.08 um, joined to the M4 bars below and to the
core's M6 straps above. On the routed database of r04 that grid read 2.01% on VDD and
1.83% on VSS. The floorplan stage checks that both rails are connected from the M9 pins
down to every SRAM.

Threshold voltages
------------------

Synthesis maps to LVT. After placement, before the timing repair of the clock-tree and
global-route stages, and in the functional ECO rounds, ``flow/vt_swap.tcl`` moves the
cells of the worst path to every endpoint below the grade's setup margin (0 ps at grade
1000, 10 ps at grade 1100) to their SLVT twins, flip-flops, clock gates and the clock
network aside. Repair may use SLVT as well. ``scripts/slvt_share.py`` counts the SLVT
share of cells at every stage and fails above 32%.

Four-lane derivative
--------------------

Level ``staurolite_tq4`` is the block's RTL built with ``TQ_LANES=4``
(``design_tq4.json``) behind the block's pins, at 1.0 GHz and with every target of this
specification. It takes one region every 256 cycles, and the bench measures 325 cycles of
latency against the 360 allowed. Its locked limits are
``signoff/staurolite_tq4.limits.toml``, its configuration ``signoff/staurolite_tq4.toml``
(variant ``staurolite_tq4-1000``), and ``make LEVEL=staurolite_tq4`` builds it into
``build/staurolite_tq4/1000``. It has grade 1000 only. The floorplan and placement
scripts are its own (``flow/staurolite_tq4/``), so no input of the block's stages
changed, and the stages from the clock tree on are shared. The views will call the
macro, the Liberty cell, the GDS top cell and the netlist module ``staurolite_tq4``. The
RTL keeps its module name, so the rename belongs to the hand-off. The derivative's floorplan,
SRAM-placement and placement scripts repeat the outline arithmetic, the macro helpers and
the repair steps of the block's, since the block's scripts stay byte for byte as
released. They can share one copy once the block is next rebuilt.

Its outline follows the block's rules: an L with a 40% notch at the northeast corner,
the core 2.16 um inside the die, on the 0.27 um row grid, sized so that the synthesized
cells and SRAMs fill 54% of the L core. The floorplan stage derives the size from the
synthesized area and stops when the frozen box is more than half a point off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Block (two lanes)
     - Derivative (four lanes)
   * - synthesized cells and SRAMs
     - 10,564 um\ :sup:`2`
     - 13,972 um\ :sup:`2`
   * - ``box_size``, box as drawn
     - 157.58 um, 157.68 um
     - 180.66 um, 180.63 um
   * - notch
     - 63.18 um square, from (94.50, 94.50)
     - 72.36 um square, from (108.27, 108.27)
   * - L core
     - 19,528 um\ :sup:`2` (54.1%)
     - 25,849 um\ :sup:`2` (54.1%)
   * - bounding box
     - 24,863 um\ :sup:`2`
     - 32,627 um\ :sup:`2`

The data flow is the block's, from the west edge round the L to the inner corner, but
the four-lane units need more room in the south arm. The candidate stores therefore
move to the east edge of the west arm, just above the inner corner, with their pins
facing the level stream's pins on the notch's west edge, and the south arm's east part
is left to the quantizer lanes, which write them.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Zone
     - Place
     - Contents
   * - input
     - west edge, middle third
     - ``res_*`` pins, ``res_in``, both residual buffers with pins facing east
   * - row pass
     - west arm, north of the residual buffers
     - the four row lanes in a 58 x 54 um box, ``row_xform``
   * - transpose
     - near (0.35, 0.5) of the box
     - both transpose buffers, facing each other across a 6.48 um channel
   * - column pass
     - south arm, west part
     - the strip ring in a 78 x 28 um box under the transpose, the four column lanes in
       an 80 x 38 um box below it
   * - secondary
     - south arm, middle
     - the four secondary lanes in a 28 x 38 um box next to the column lanes
   * - quantize and estimate
     - south arm, east part
     - the four quantizer lanes in a 41 x 96 um box, ``rd_est``, both rate tables on the
       east edge with pins facing west
   * - output
     - around the inner corner
     - both candidate stores on the west arm's east edge with pins east, ``split_cmp``,
       ``lvl_out``, ``lvl_*`` pins on the notch's edges
   * - register port
     - southwest corner
     - ``reg_*`` pins, ``reg_if``

The pins, the power grid and the SRAMs' own grids are the block's (``flow/pins.tcl``,
``flow/pdn.tcl``), drawn on the larger box. The grid's pitch follows the chip grid, so a
larger box only adds straps.

The lanes are placed by guidance. ``flow/staurolite_tq4/guidance.tcl`` finds each lane's
flip-flops by register name (``lane[k]``, ``secondary_lanes[k]``, ``quant_lanes[k]``
and the strip ring ``ring``), and the logic between them by connectivity. A cell joins a
lane when every register or lane cell it reaches through nets of up to 12 pins belongs to
that lane, so logic shared between lanes, such as the scale recoders and the horizontal
select, stays free. In run r13 53,647 cells joined a lane group, and 23,975 logic cells
and the 3,845 registers of the rest stayed free. Each
lane's cells start spread evenly over its share of the group's box, the free cells at
the mean place of their neighbours, and global placement starts from there
(``-skip_initial_place``). Every box is filled to at most 0.66. The boxes are seeds and
not fences, because OpenROAD's global placer diverged (GPL-0305) with them as regions on
the L-shaped core, and because the buffers that repair adds later could not enter a
fence.

The static drop of either rail is held to 1.79% by a goal on sign-off's figure
``ir_drop_pct`` (``signoff/staurolite_tq4.toml``), so that the chip grid keeps the 1.21%
of the 3% that the integration notes promise. The estimate of
``scripts/drop_estimate.tcl`` on the globally routed database, at run r04's 87.0 mW, read
1.73% on VDD and 1.51% on VSS in run r13. The same estimate on the block's globally
routed database of run r12 at 77.1 mW read 1.60% and 1.61%, where sign-off read 1.49%
and 1.47% on the final database, so the estimate runs about 0.1 point high.

Run r13 took the derivative through global route, where setup met with +1.1 ps after
repair, hold met at FF with 175 hold buffers, and global routing had no overflow
(``runs/r13_tq4_place/record.rst``). Its outline is frozen, and its ``die_area_um2`` goal
is the bounding box's 32,627 um\ :sup:`2`. Its first sign-off (run r14) failed only on
clock slew at two registers that the tree builder had left on long branch nets, so the
derivative's tree step adds repeaters to any register clock pin more than 50 um from its
driver (``flow/staurolite_tq4/cts.tcl``, which wraps the block's unchanged tree step).
After the ECO rounds, a threshold-voltage ECO on the routed database moves the cells of
any path still short of setup to SLVT with no wire change (``make eco5``,
``flow/staurolite_tq4/eco_vt.tcl``). Run r17 built it from synthesis in a clean clone
and signed it off for release 1.3 with setup +22.4 ps at SS and a drop of 1.58% on VDD
and 1.38% on VSS at 86.1 mW (``runs/r17_rebuild/record.rst``).
