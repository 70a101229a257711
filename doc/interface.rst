Staurolite-TQ interface
=======================

Staurolite-TQ takes residual regions of 16x16 samples on one stream and returns, for
each region, a decision beat and the 64 level beats of the chosen split on another. A
32-bit register port on its own clock carries the control settings, the status and the
two rate tables. This document specifies everything that can be seen at the ports and
registers. The function itself (transforms, quantizer, rate model and cost) is in
:doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``res_valid``
     - in
     - ``clk``
     - Residual beat offered
   * - ``res_data[63:0]``
     - in
     - ``clk``
     - Residual beat (header or four samples)
   * - ``res_ready``
     - out
     - ``clk``
     - Residual beat taken at this edge if ``res_valid`` is high
   * - ``lvl_valid``
     - out
     - ``clk``
     - Level stream beat offered
   * - ``lvl_data[63:0]``
     - out
     - ``clk``
     - Decision beat or four levels
   * - ``lvl_ready``
     - in
     - ``clk``
     - Entropy coder takes the beat at this edge
   * - ``reg_clk``
     - in
     -
     - Register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - Reset of the ``reg_clk`` domain, active low
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Access requested
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[9:0]``
     - in
     - ``reg_clk``
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Access complete, high for one cycle
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - both
     - Scan chain inputs (chain 7 on ``reg_clk``)
   * - ``scan_out[7:0]``
     - out
     - both
     - Scan chain outputs, driven low by the RTL before chains are stitched

Both streams transfer a beat at a rising edge of ``clk`` where valid and ready are both
high. A source never waits for ready before raising valid, and once valid is high it
keeps valid and data unchanged until the beat is taken.

Residual stream
---------------

A region is one header beat followed by 64 sample beats, with no other beat in between.
The sample beats carry the region in raster order, four samples a beat, so beat ``k``
holds row ``k / 4`` and columns ``4 (k mod 4)`` to ``4 (k mod 4) + 3``. Sample ``j`` of
a beat is in bits ``16j+15`` to ``16j``. Samples are 11-bit two's complement residuals
sign-extended to 16 bits. Bits above bit 10 that do not repeat bit 10 are ignored, so
the engine reads ``data[16j+10:16j]`` only.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``qscale``
     - Quantizer multiplier, unsigned
   * - 31:16
     - ``dqscale``
     - Reconstruction multiplier, unsigned
   * - 47:32
     - ``lambda``
     - Lagrange multiplier in squared-error units per 1/32 bit, unsigned
   * - 51:48
     - ``mask``
     - Splits the compare may choose: bit 0 16x16, bit 1 8x8, bit 2 16x4, bit 3 4x16
   * - 52
     - ``intra``
     - 1 for an intra region: secondary transform and intra rounding offset
   * - 56:53
     - ``dqshift``
     - Reconstruction shift base (``ds`` in the plan), 0 to 15
   * - 63:57
     -
     - Ignored

All four splits are always computed, so the mask changes only the decision and never the
timing. A mask of zero is taken as ``4'b0001``, so the 16x16 split is chosen.

``res_ready`` is high when the engine can take the next beat of the stream. A header is
taken only when ``CONTROL.ENABLE`` is set and the row engine is near the end of the
regions already taken, that is once it has read 56 of the 64 words of the last split of
the last region taken (48 in the 4-lane build). The plan gives the reason. The edge at
which a header is taken is otherwise free, within the region period and the latency limit
of the plan. Sample beats of a
region whose header was taken are taken whenever the engine is not stalled, also after
``ENABLE`` is cleared. ``res_ready`` is low in every cycle that follows a refused level
beat, and during reset.

Level stream
------------

For each region the engine sends one decision beat followed by the 64 level beats of the
chosen split, with no other beat in between. Regions leave in the order they arrived.

.. list-table:: Decision beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``split``
     - One-hot chosen split, same bit order as ``mask``
   * - 7:4
     - ``mask``
     - The mask used (after the zero rule)
   * - 15:8
     - ``region``
     - Region number modulo 256, counted from 0 after reset
   * - 63:16
     - ``cost``
     - Cost of the chosen split, unsigned

Level beats carry the levels of the chosen split in coding-group order. The split's TUs
come in raster order. Inside a TU the coefficient groups (4x4) come column of groups by
column of groups from the left, and top to bottom inside one column of groups. Inside a
group the four columns come from the left, one beat each, and lane ``k`` of the beat
(bits ``16k+15`` to ``16k``) holds the level of row ``k`` of that group column. A level
is a 16-bit two's complement value with magnitude at most 32767.

For example, beat 5 of a 16x16 decision is group (row 1, column 0), column 1, and its
four levels are the coefficients at vertical frequencies 4 to 7 and horizontal frequency 1.
Beat 5 of an 8x8 decision is in TU 0, group (row 1, column 0), column 1.

The level stream has a two-entry output buffer. ``lvl_valid`` and ``lvl_data`` come
straight from its head register. When a valid beat is refused (``lvl_valid`` high and
``lvl_ready`` low at an edge), every pipeline register and SRAM enable of the engine
holds at the next edge, and ``res_ready`` is low in that cycle. The engine therefore
loses exactly one cycle for each refused beat and never drops or repeats one.

Register port
-------------

A request starts when ``reg_req`` is high at a ``reg_clk`` edge while the port is idle.
The master keeps ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable until
``reg_ack`` has been high for one cycle, and may then drop ``reg_req`` or present the
next request. ``reg_rdata`` holds the read data while ``reg_ack`` is high and is zero
after a write.

The access itself is made in the ``clk`` domain through a four-phase handshake (request
level, acknowledge level, both synchronized by two flip-flops). An access is acknowledged
within eight ``reg_clk`` cycles of the edge that starts it, except across a reset. The
port takes a new request only after the acknowledge level from the previous one has
fallen again. The handshake assumes ``clk`` at least four times as fast as ``reg_clk``,
as at the design's 1.0 GHz and 250 MHz. ``reg_clk`` may stop while no request is in
progress.

.. list-table:: Register map (word addresses)
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``CONTROL``
     - RW
     - Bit 0 ``ENABLE``: headers are taken. Reset 0
   * - 0x001
     - ``STATUS``
     - RO
     - Bit 0 ``IDLE``: no region in flight and the output buffer is empty
   * - 0x002
     - ``ERROR``
     - RW1C
     - Bit 0 ``TABLE_BUSY``: a rate table access was made while not stopped and idle
   * - 0x003
     - ``REGIONS``
     - RO
     - Decision beats taken by the entropy coder since reset, modulo 2\ :sup:`32`
   * - 0x004
     - ``ID``
     - RO
     - 0x5451_0002. Bits 7:0 give the lane count, so the 4-lane build reads 0x5451_0004.
   * - 0x100 to 0x1FF
     - ``RATE0``
     - RW
     - Rate table 0, entry ``(a - 0x100) / 2``, low half at even, high half at odd
   * - 0x200 to 0x2FF
     - ``RATE1``
     - RW
     - Rate table 1, likewise

Other addresses, and the bits of ``CONTROL``, ``STATUS`` and ``ERROR`` above bit 0, read
as zero and ignore writes. An access to another address is acknowledged like any other.

A table entry is 64 bits. A write to the low half (even address) is kept in a staging
register. A write to the high half (odd address) writes the whole entry as the written
high half above the staged low half. Software therefore writes low then high. The
staging register has no reset, so a high-half write that a ``clk`` reset holds back and
that is made after the reset still finds its low half. A read of
either half reads the entry and returns that half.

Rate tables can be accessed only while the engine is stopped and idle, which means
``CONTROL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1. Any other table access is acknowledged
without effect, returns zero on a read, and sets ``ERROR.TABLE_BUSY``.

Resets
------

Each domain has its own reset pin. A pin may fall at any time, also for less than a
cycle. Each domain's reset synchronizer clears its first two stages at once and passes
the result through two more flip-flops, so the domain's logic enters reset at the second
edge of its clock after the pin falls and leaves it at the fourth edge after the pin
rises. Every change at the ports therefore happens at a clock edge. In ``test_mode`` the
synchronizer output follows the pin, so the tester controls reset directly.

While the ``clk`` domain is in reset:

* ``res_ready`` is low and ``lvl_valid`` is low. The output buffer is emptied.
* Every region in flight is discarded, partly sent ones too. After reset the level stream
  starts with a decision beat and the residual stream with a header.
* ``CONTROL``, ``ERROR`` and ``REGIONS`` are cleared, so ``ENABLE`` must be written again.
* Every clock-gate enable is forced on, so registers behind gates see the reset even when
  the engine was stalled.
* The rate tables keep their contents.
* ``reg_ack`` is not raised. A register access that has not been acknowledged when the
  ``clk`` domain enters reset is made after it leaves reset, and only then acknowledged.

While the ``reg_clk`` domain is in reset:

* ``reg_ack`` is low and ``reg_rdata`` is zero. A request that was in progress is
  forgotten by the port. If its ``clk`` side had already started, the access completes
  there (a write takes effect) but is never acknowledged.
* From the edge at which the domain enters reset, the master may drop ``reg_req`` and
  change the other fields. A request first seen at that edge is not taken.
* The streams, the engine and the registers are not affected.

``reg_ack`` is held low from the third ``reg_clk`` edge after ``rst_n`` falls (the
fourth when the synchronizer's first stage resolves late), through a synchronizer of the
``clk`` reset state, until the ``clk`` domain has left reset. An
access made before the ``clk`` reset can still be acknowledged in the first two
``reg_clk`` cycles after ``rst_n`` falls, and that reset may then have undone it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register access during stream traffic
     - Free in order with the streams. ``CONTROL``, ``STATUS``, ``ERROR``, ``REGIONS`` and
       ``ID`` can be accessed at any time and never stall the engine.
   * - Table access while running or not idle
     - No effect, read data zero, ``ERROR.TABLE_BUSY`` set, acknowledged normally.
   * - ``ENABLE`` cleared while a region is in flight
     - The region is completed (its remaining sample beats are taken and its levels are
       sent). No further header is taken. ``IDLE`` rises once the last level beat has
       been taken.
   * - ``ENABLE`` set while a header is waiting
     - The header is taken at the second ``clk`` edge after the write has been made in
       the ``clk`` domain, because ``res_ready`` is a register.
   * - Writing ``ERROR`` in the cycle that sets ``TABLE_BUSY``
     - Cannot happen. Both are register accesses, made one after another.
   * - Per-region settings
     - Quantizer scale, reconstruction scale and shift, lambda, mask and mode travel with
       their region from its header. No register setting affects a region in flight.
   * - Residual buffer read and write of one address in one cycle
     - Cannot happen. The row engine reads a word of the region being written only after
       the cycle in which it was written.
   * - Transpose buffer read and write of one address in one cycle
     - Cannot happen. A split's column reads end at least one cycle before the row
       engine's first write of the split that next uses the same half.
   * - Candidate store written by the quantizer and read by the output
     - Different stores. Region ``n`` is written into store ``n mod 2`` while region
       ``n - 1`` is read from the other one.
