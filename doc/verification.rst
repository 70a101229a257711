Verification
============

The top-level testbench ``tb/tb_staurolite_tq.sv`` checks ``staurolite_tq`` at its ports
only. It was written from :doc:`interface` and :doc:`plan`, never from the RTL, and it
compares every level beat bit for bit with the reference model. One bench serves every
run. A run is chosen with ``+test=NAME``, and sign-off appends ``+period_ns`` for
``clk``.

Cases
-----

Stimulus and expected results come from the case folders in ``tests/cases``, which
``model/gen_cases.py`` writes from the reference model. A folder holds four files of
hexadecimal lines, which the bench reads with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``count.hex``
     - number of regions ``N``
   * - ``stim.hex``
     - ``65 N`` residual beats, a header and 64 sample beats for each region
   * - ``tables.hex``
     - rate table 0 entries 0 to 127, then table 1 entries 0 to 127
   * - ``expect.hex``
     - ``65 N`` level beats, a decision beat and 64 level beats for each region

The bench fails at once when a file is missing or shorter than its count. The region
field of a decision beat in ``expect.hex`` is replaced by the bench's own count of
decision beats since the last ``clk`` reset, because the regions a run sends after a
reset are numbered from 0 again.

How a run proceeds
------------------

``clk`` runs at ``+period_ns`` (1.0 ns) and ``reg_clk`` at 4.0 ns, with a phase offset
that differs between runs so that the crossings see different alignments. The bench
changes its inputs a quarter period after a rising edge and samples the ports at the
falling edge, so it never races the design, also in a zero-delay netlist.

Every run starts the same way:

#. ``rst_n`` and ``reg_rst_n`` fall off the clock edges and are released apart.
#. ``ID`` is read and must be 0x5451_0002 or 0x5451_0004. Its low byte gives the lane
   count (``lanes``), and any other value ends the run. Every limit and wait below that
   depends on the region period is given at four lanes and stretched by 4 / ``lanes``.
#. Both rate tables are written through the register port, low half then high half of
   each entry, and twelve entries are read back and compared.

Most runs then set ``CONTROL.ENABLE`` and send every region of their case. The register
and reset runs follow their own sequences, described below.

The source offers a beat either every cycle or with random gaps of one to four cycles,
and once it raises ``res_valid`` it holds the beat until it is taken. The level sink
drives ``lvl_ready`` in one of these patterns:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pattern
     - ``lvl_ready``
   * - high
     - always high
   * - random
     - low runs of 1 to 6 cycles, and now and then of 10 to 30 cycles, starting in about
       one cycle in ten. The bench's own generator is seeded by ``+seed`` (default 1),
       so a run repeats exactly.
   * - toggle
     - high and low in alternate cycles, with the phase changed at every region
   * - runs
     - region ``r`` (0 to 15) gets low runs of 1, 2, 3 or 13 cycles (``r mod 4``). In
       regions 0 to 3 a run starts at every one of the 65 output positions. In regions
       4 to 15 it starts at every third position, from offset 0, 1 or 2, so the engine
       runs freely between two stalls. Regions 16 to 23 get the single stalls of the
       decision sweep (below), and later regions see ``lvl_ready`` high.

The register master obeys the request rules of :doc:`interface`. It keeps the request
fields stable until ``reg_ack`` and then drops ``reg_req`` or presents the next request
at once.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - level beats
     - every beat taken equals the next expected beat. A mismatch names the case, the
       region since reset, the case region and the beat (0 is the decision beat).
   * - stray beats
     - a beat taken with no region in flight fails, and the last 300 cycles of a run must
       stay quiet
   * - refused beat
     - after an edge with ``lvl_valid`` high and ``lvl_ready`` low, the same beat is
       offered again and ``res_ready`` is low in that cycle
   * - ``clk`` reset
     - ``res_ready`` and ``lvl_valid`` are low after every edge from the second edge after
       ``rst_n`` falls to the third edge after it rises
   * - ``reg_clk`` reset
     - ``reg_ack`` and ``reg_rdata`` are low after every edge from the second ``reg_clk``
       edge after ``reg_rst_n`` falls to the third edge after it rises
   * - ``reg_ack`` blocking
     - ``reg_ack`` is low after every ``reg_clk`` edge from the second edge after
       ``rst_n`` falls until the ``clk`` domain has left reset
   * - acknowledge
     - ``reg_ack`` is high for one cycle and only for a request in progress, every access
       is acknowledged within 400 ``reg_clk`` cycles, and ``reg_rdata`` is zero after a
       write
   * - ``ENABLE``
     - no header is taken while ``CONTROL.ENABLE`` is known to be 0 (after a ``clk``
       reset, or after the ack of a write of 0)
   * - unknown values
     - ``res_ready``, ``lvl_valid`` and ``reg_ack`` are never unknown once reset has
       acted. Nothing is judged before the first reset, because a netlist starts from a
       random state.
   * - sweep points
     - a planned stall must meet a level beat on offer, and a planned source gap must
       find the source idle, so a sweep cannot pass without taking place
   * - watchdogs
     - a run fails after 20,000 x 4 / ``lanes`` cycles without a transfer or an ack, and
       after 200 x 4 / ``lanes`` us

The bench passes when its last line is ``BENCH PASS``. It prints ``BENCH FAIL`` with
the reason for every error and stops after eight.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 13 12 10 47

   * - Plusargs
     - Case
     - Source
     - ``lvl_ready``
     - What it covers
   * - ``+test=workload``
     - workload
     - every cycle
     - random
     - sustained throughput under backpressure, bit-exact. Prints ``lanes``,
       ``region_cycles``, ``workload_start_ns`` and ``workload_end_ns``. Gives the
       activity for power.
   * - ``+test=latency``
     - workload
     - every cycle
     - high
     - latency of every region. Prints ``lanes`` and ``latency_cycles``.
   * - ``+test=stall_toggle``
     - workload
     - every cycle
     - toggle
     - a stall after every level beat, over whole regions
   * - ``+test=stall_runs``
     - workload
     - every cycle
     - runs
     - stalls of 1, 2, 3 and 13 cycles at every output position, then the decision sweep
       of single stalls at offsets 0 to 3
   * - ``+test=alternating``
     - alternating
     - every cycle
     - high
     - back-to-back regions whose scale, lambda, shift and mode all change at each
       boundary
   * - ``+test=extremes``
     - extremes
     - every cycle
     - high
     - extreme residuals, all-zero regions, levels in every magnitude bin up to 32767 at
       full rate
   * - ``+test=masks``
     - masks
     - every cycle, then gaps
     - high, then random
     - every mask 0 to 15 and exactly tied costs. Regions 1 to 8 are held back for the
       header sweep of stalls and source gaps at offsets 0 to 3, and the rest of the case
       runs at random rates.
   * - ``+test=registers``
     - workload
     - gaps
     - random
     - the register map (below)
   * - ``+test=reset_clk``
     - workload
     - every cycle
     - random, then high
     - three ``rst_n`` pulses alone in mid-traffic: during level beats (6 cycles), during
       sample beats (1 cycle) and at a decision beat (3.3 cycles). Then the reset sweep,
       twelve pulses at offsets 0 to 3 from three events.
   * - ``+test=reset_reg``
     - workload
     - every cycle
     - random
     - two parts. First, four ``reg_rst_n`` pulses alone, each with a read in progress, one
       of them shorter than a ``reg_clk`` cycle. Then eight ``reg_rst_n`` falls, at eight
       points of a ``reg_clk`` cycle, that put the domain in reset at the first edge of a
       read of ``ID``; from that edge the master drops ``reg_req`` and drives a table read
       or a write of 0 to ``CONTROL``
   * - ``+test=reset_stall``
     - workload
     - every cycle
     - low, then high
     - four ``rst_n`` pulses of 0.15 to 0.45 cycles while a refused beat holds the
       engine, the stall starting at offsets 0 to 3 modulo 4 from a decision beat
   * - ``+test=reset_ack``
     - workload
     - every cycle
     - random
     - ``rst_n`` pulses while a write of ``CONTROL`` waits for its ack

``alternating``, ``extremes`` and ``latency`` also fail on a latency over the limit,
and every run with a continuous source and no ``clk`` reset (all but ``masks``,
``registers``, ``reset_clk``, ``reset_stall`` and ``reset_ack``) fails on a region
period over the limit.

Register run
~~~~~~~~~~~~

``+test=registers`` reads the reset values of ``CONTROL``, ``STATUS``, ``ERROR`` and
``REGIONS``, writes every read-only register and five unmapped addresses (0x005, 0x007,
0x0FF, 0x300, 0x3FF) and reads them back, and reads every entry of both tables. It
writes a low half to one entry and a high half to another, which must store the high
half above the staged low half, then restores the entry.

With ``ENABLE`` set, table accesses while idle, while running, and after ``ENABLE`` is
cleared with a region still in flight must all be acknowledged without effect, read as
zero and set ``ERROR.TABLE_BUSY``. Writing 0 to ``ERROR`` leaves the flag set and
writing 1 clears it. Once the engine is stopped and idle the entries written while
running still hold their loaded values.

``ENABLE`` is cleared while the source holds back the second half of a region's sample
beats. Those beats must still be taken and the region must finish, while the next
header waits, and no header may be taken for 400 cycles after its last level beat. When
``ENABLE`` is set again, the waiting header must be taken before the write's ack.
``STATUS.IDLE`` is read while idle, while running and while a refused decision beat
holds the engine. It must read 0 when a region was in flight from two cycles before the
request until the ack, and 1 when none was from four cycles before the request.
``REGIONS`` must lie between the decision beats counted at the request and at the ack.
The run ends with five more regions and register reads alongside them.

Reset runs
~~~~~~~~~~

After every ``clk`` reset the bench checks that ``CONTROL``, ``REGIONS`` and
``ERROR`` read 0 and that no header is taken for 50 cycles. It then sets ``ENABLE``
again, and the next regions must come out bit-exact with region numbers from 0. The
source offers a header and ``lvl_ready`` is high from the edge at which the domain
enters reset, so a port that takes anything during reset, or in the first cycle after
it, fails. The rate tables are not reloaded, so they must survive the reset.

``reset_reg`` has two parts. The first presents a read of ``CONTROL`` in the first
``reg_clk`` cycle after each ``reg_clk`` reset ends. It must return 1, and the streams
must stay bit-exact and keep the region period throughout.

The second part (task ``reset_reg_field_rounds``) presents a request at the edge at
which the ``reg_clk`` domain enters reset, and changes the fields 0.3 ns later, as a
master may from that edge (:doc:`interface`, "Resets"). The port must not take the
request, so after the reset ``ERROR.TABLE_BUSY`` must read 0 and ``CONTROL.ENABLE`` 1,
in all eight rounds.

``reset_ack`` starts a write of 1 to ``CONTROL`` and drops ``rst_n`` 0.4 to 21.3 ns
later for 3.3 to 8.1 cycles, in thirteen rounds. An ack that arrives before the reset
or in the first two ``reg_clk`` cycles after ``rst_n`` falls may have been undone
(:doc:`interface`, "Resets"), so the bench writes ``ENABLE`` again then. Any other ack
must wait until the ``clk`` domain has left reset, and ``CONTROL`` must then read 1.
The last round has regions waiting, which must come out bit-exact.

Phase sweeps
~~~~~~~~~~~~

At two lanes every unit from the row pass to the estimator takes or makes a memory word
over two cycles, its phases, and a stall can fall between them. The phases cannot be
seen at the ports, but the schedule is fixed in unstalled cycles. So a stall, source gap
or reset placed ``k`` cycles after a port event, for four consecutive ``k``, meets every
unit that is busy at that point in each phase twice, whatever the unit's own phase
offset to the event. The events are the edge that takes a region's header and the edge
that takes its decision beat. At four lanes a word takes one cycle, and the sweeps only
add positions.

A refused level beat holds the whole engine, so a ``lvl_ready`` stall reaches every unit
at once, but only while a level beat is offered. With one region per 512 cycles and a
latency of 670 cycles, a region's output (the 65 cycles after its decision beat)
overlaps the next region's row pass and the column pass, secondary transform, quantizer
and estimator of its first split. A held region, whose header the source offers only
once the previous region's decision beat has been taken, enters an idle engine, so its
input and the row pass of split 0 run during that output.

Source gaps reach the input and, through the row pass's wait for residual words, the row
pass. A 1-cycle gap right after the header meets the row pass as it follows the arrival
of the first words. A 48-cycle gap from the region's 32nd cycle lets the row pass catch
up, so it waits and resumes at a cycle that moves with ``k``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Sweep
     - Points (``k`` = 0 to 3)
   * - ``stall_runs``
     - decision sweep
     - regions 16 to 23, ``k = r mod 4``: single-cycle stalls at the edges ``D + 1 + k``,
       ``D + 17 + k``, ``D + 33 + k`` and ``D + 49 + k`` after the decision edge ``D``,
       32 stalls
   * - ``masks``
     - header sweep
     - held regions 1 to 4 (``k = r - 1``): single-cycle stalls at ``H + 1 + k``,
       ``H + 17 + k``, ``H + 33 + k`` and ``H + 49 + k`` after the header edge ``H``.
       Held regions 5 to 8 (``k = r - 5``): ``res_valid`` low at ``H + 1 + k`` for one
       cycle and from ``H + 32 + k`` for 48 cycles
   * - ``reset_clk``
     - reset sweep
     - ``rst_n`` falls a fraction of a cycle after edge ``H2 + k`` (header of region 2
       since the last reset: its input, with region 1 in its last splits),
       ``H1 + 320 x 4 / lanes + k`` (region 1's column pass of split 3, secondary,
       quantizer and estimator, with region 2 in its row pass) and ``D1 + k`` (region 1's
       decision beat: output, with region 2 in its row and column passes), 12 pulses of
       1.2 to 3.9 cycles with ``lvl_ready`` high
   * - ``reset_stall``
     - stalled reset sweep
     - ``lvl_ready`` low from ``D1 + 8 + 17 k`` (offset ``k`` modulo 4), and a pulse of
       0.15 + 0.1 ``k`` cycles while the engine is held

The domain enters reset at the second edge after ``rst_n`` falls, so the resets of the
reset sweep act at ``k + 2`` cycles from their event. Each of them is checked like the
other ``clk`` resets above. A round also fails when no region has come out since the
previous reset, so every reset is followed by bit-exact output before the next one, and
the last by the regions that end the run. Each run prints one line per sweep, for
example::

   SWEEP lvl_ready low at decision edge + 17 + k: k = 0 1 2 3, 8 points
   SWEEP rst_n falls at header edge of region 2 + k: k = 0 1 2 3, 4 points

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Figure
     - Run
     - Definition
   * - ``lanes``
     - workload, latency
     - low byte of ``ID``
   * - ``region_cycles``
     - workload
     - edges from the first to the last decision beat taken, less the stalled edges
       among them, divided by the regions after the first. Limit 256 x 4 / ``lanes``
       (512 at two lanes).
   * - ``latency_cycles``
     - latency
     - worst over the regions of the edge that takes the first level beat (the beat after
       the decision beat) less the edge that takes the last sample beat. Limit 360 x 4 /
       ``lanes`` (720 at two lanes).
   * - ``workload_start_ns``
     - workload
     - time of the first header taken, for the power window
   * - ``workload_end_ns``
     - workload
     - time of the last level beat taken

A stalled edge is one at which ``lvl_valid`` is high and ``lvl_ready`` low. The bench
also counts the unstalled edges on their own and fails unless the two add up to the
edges between the decision beats. The period is measured between decision beats rather
than from the first header to the last level beat, because that span also holds one
region's input, latency and output. In ``+test=workload`` (seed 1) at four lanes that is
439 cycles, which would add 19 cycles to each of its 23 intervals and give 275 for a
design that keeps the 256-cycle period exactly.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Runs
   * - R1
     - ``stall_toggle``, ``stall_runs``, ``workload``
   * - R2
     - ``region_cycles`` of ``workload``, the period check of the other continuous runs,
       and the ownership assertion in the RTL, which every run exercises
   * - R3
     - ``extremes``
   * - R4
     - ``alternating``
   * - R5
     - ``stall_runs``
   * - R6
     - ``reset_clk``, ``reset_reg``, ``reset_stall``
   * - R9
     - ``workload`` (stalled cycles left out, and the edge count check)
   * - R11
     - ``reset_clk``, ``reset_stall``
   * - R12
     - ``reset_ack``
   * - R13
     - ``region_cycles`` of ``workload``
   * - R35
     - ``reset_reg``, second part

R7, R8 and R10 concern scan, size and placement and are not bench matters.

Running the bench
-----------------

Sign-off builds the bench from ``design.json`` and runs each ``+test=`` value of the
runs table. By hand, from the project's root::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
       --top-module tb_staurolite_tq -Mdir build/tb/obj \
       rtl/*.sv rtl/macros/*.sv tb/tb_staurolite_tq.sv
   build/tb/obj/Vtb_staurolite_tq +test=workload +period_ns=1

``+seed=N`` changes the random ``lvl_ready`` pattern and source gaps, and ``+case=NAME``
runs a test on another case folder.

The block's sign-off runs the bench at the RTL's default of two lanes. The four-lane
derivative has a configuration of its own, ``signoff/staurolite_tq4.toml``, whose design
description ``design_tq4.json`` adds the define ``TQ_LANES=4``, so
``signoff run signoff/staurolite_tq4.toml --only lock,design,bench`` runs the same
runs at four lanes. CI runs it at every landing. It replaced the target
``make bench-lanes4``, which built the bench with ``+define+TQ_LANES=4`` by hand and has
been removed. The bench reads the lane count from the ``ID`` register, and the
derivative's locked limits hold it to four (``bench_lanes``). In run r13 the bench
check passed 16 of 16 items at four lanes, with ``bench_region_cycles`` 256 and
``bench_latency_cycles`` 325.

The table below comes from before the change to two lanes and names the old target.
Both ran on commit ``79fc060``, whose RTL is still the four-lane design, so every run
below is at four lanes. At two lanes (run r05) the sign-off bench check took
``rtl_simulation_s`` 14.2 for all twelve runs, with line coverage at 99.4% and branch
coverage at 98.1%. The sign-off times are Verilator's wall times in
``signoff run signoff/staurolite_tq.toml --only design,bench -j 4`` (bench check PASS,
12 of 12 runs, ``rtl_simulation_s`` 18.7), and the others come from
``make bench-lanes4`` (12 of 12 ``BENCH PASS``). The
machine was shared with other jobs, so the times are a guide only.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 22

   * - Run
     - ``clk`` cycles
     - Sign-off (s)
     - ``bench-lanes4`` (s)
   * - ``workload``
     - 21,564
     - 1.40
     - 0.98
   * - ``latency``
     - 20,727
     - 1.40
     - 0.75
   * - ``stall_toggle``
     - 22,289
     - 1.87
     - 1.05
   * - ``stall_runs``
     - 23,232
     - 1.40
     - 1.15
   * - ``alternating``
     - 17,657
     - 1.18
     - 1.13
   * - ``extremes``
     - 19,192
     - 1.24
     - 0.86
   * - ``masks``
     - 25,313
     - 2.11
     - 1.12
   * - ``registers``
     - 33,428
     - 2.39
     - 2.10
   * - ``reset_clk``
     - 26,480
     - 1.88
     - 1.79
   * - ``reset_reg``
     - 17,488
     - 1.23
     - 0.57
   * - ``reset_stall``
     - 18,909
     - 1.41
     - 1.24
   * - ``reset_ack``
     - 16,488
     - 1.51
     - 0.76
   * - total
     - 262,767
     - 19.0
     - 13.5

About 14,000 cycles of every run go to loading the rate tables through the register
port, which does not depend on the lane count. The rest of each run takes twice as many
cycles at two lanes.

The target was also run on a copy of commit ``79fc060`` outside the repository, with
bit 0 of region 1, beat 34 flipped in ``tests/cases/workload/expect.hex``. Every run
that reaches that beat failed on it, for example ``workload``::

   BENCH FAIL: 14799000 ps: case workload region 1 (case region 1) beat 34: expected 0001000000010001, got 0001000000010000
   BENCH FAIL: 1 errors

Eight runs failed and the target ended with "bench-lanes4: 8 runs failed" and an error
exit. ``alternating``, ``extremes`` and ``masks`` use other cases, and ``reset_stall``
resets the engine before that beat, so those four passed.

Coverage and mutants
--------------------

``signoff run signoff/staurolite_tq.toml --only coverage,mutants`` on commit ``f7db4f4``
passed both checks: coverage over 90% of lines and branches, and the mutant bars (26 of
30 over all modules, 14 of 20 in control logic). Four mutants survived that run. On
commit ``2de8b88`` (``make ci`` on a clean clone) both checks passed again and three
survived: 21, 28 (the same change as 27 below, renumbered by the draw) and 97. Both full
sign-off runs of run r04 passed coverage and mutants again, with the same three
survivors. At two lanes (``signoff run ... --only lock,design,bench,coverage,mutants``,
run r05) both checks passed and four survived: 19, 21, 28 and 98 (97 before, renumbered
by the draw).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 108
     - bit 0 of quantizer lane 2's reconstruction-scale slot written on the wrong parity
     - A better test. The ``alternating`` case now steps the scales inside each parity and
       ends with four regions of tiny reconstruction scales and no shift, where every
       bit of ``dqscale`` moves the error. The mutant now fails ``test=alternating``.
   * - 21
     - the compare unit's stall register stuck at 0
     - No test reaches it. The compare unit only reloads the same cost while stalled, and a
       region's last cost arrives about 190 cycles after the previous region's last level
       beat, when no beat can be refused.
   * - 27
     - bit 33 of rate table 1's held read word stuck at 1
     - No test reaches it. Bits 63:32 of table 1 are not used by the estimator, and
       register reads of the table take the word in the cycle after the read, never the
       held copy.
   * - 97, 98
     - the split-done parity register loaded on every write but the last
     - No test reaches it. Every write of a split belongs to one region, so the parity is
       the same whichever write loads it.
   * - 19
     - the negative flag of the quantizer scale's Booth digits set also for a digit of
       -0 (bits 111)
     - No test reaches it. The multiplier negates a row exactly, as the inverted multiple
       plus one, so a zero multiple gives zero whether it is negated or not. The flag
       feeds nothing but the multipliers. The proof did not finish in the check's minute
       on the quantizer's multiplier.

Four-lane derivative
~~~~~~~~~~~~~~~~~~~~

The four-lane derivative (level ``staurolite_tq4``) is the block's RTL built with
``TQ_LANES=4`` from ``design_tq4.json``, with the same testbench and cases. Its function
checks ran in run r13, from the project's root::

   signoff run signoff/staurolite_tq4.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff/staurolite_tq4-1000_function -j 4

The run was made on commit ``85ab572``, with ``design_tq4.json``,
``signoff/staurolite_tq4.toml``, ``signoff/staurolite_tq4.limits.toml`` and the level's
changes to the ``Makefile`` not yet committed. All five checks passed (``SIGNOFF
PARTIAL``, 5 passed, no other check run) in 9.6 minutes. The bench gave 256 cycles a
region and a worst latency of 325 cycles. The two-lane figures below are those of run
r12 on commit ``8c7d328``. The full sign-off runs of every level in run r17, at the RTL
of ``6a8805a``, gave the same figures and survivors. The derivative's also ran ``gatesim`` on its
synthesized and final netlists and the RTL proof, which leaves 49 of its 31,701 compare
points (``dqscale_slot`` bits of the four quantizer lanes) to 20,000 random cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Two lanes (r12)
     - Four lanes (r13)
   * - lines
     - 99.4% (960 of 966)
     - 99.5% (952 of 957)
   * - branches
     - 98.1% (416 of 424)
     - 98.3% (411 of 418)
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - survivors
     - 19, 21, 28, 98
     - 21, 28, 97

At four lanes a unit takes a word in one cycle, so the two-phase code (the held first
halves in the row engine, the secondary transform and the quantizer) is switched off
and not counted, while lanes 2 and 3 of each unit are built. The points left unreached
are the block's, with two changes. The overflow and negative clip of the secondary lane
are now reached, but only by lanes 2 and 3 during the first reset, before any column
arrives, so they say nothing about the transform. In ``sec_xform`` the first arm of
``vertical_upper ? delay_tag[0][2:1] : column`` is new, because ``vertical_upper`` is a
register loaded with ``(PHASES > 1) && vertical``, which is 0 at four lanes.

The draw is made over the four-lane elaboration. 40 of its 52 mutants are changes that
run r12 also drew, mostly under other numbers, and seven of the other twelve lie in lanes
2 and 3. Mutants 27 (a bit of a coefficient ROM constant) and 101 (the estimator's
table-data load) were proved to change no output and were replaced. The block's
survivor 19 is not drawn at four lanes, and the other three survive again, the
split-done parity mutant as 97. None of them can be reached by any input, so no extra
bench was written.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 21
     - the compare unit's stall register stuck at 0
     - No test reaches it. A stall needs a level beat on offer and holds the whole
       engine, and at four lanes a region's split 3 cost arrives about 190 engine cycles
       after the previous region's last level beat (the 256-cycle period less the 65-beat
       output). The only cost that meets a stall is the next region's split 0 cost near
       the end of the output, and taking it again leaves ``found``, ``dec_split`` and
       ``dec_cost`` as they were, because ``dec_valid`` rises only for split 3.
   * - 28
     - bit 33 of rate table 1's held read word stuck at 1
     - No test reaches it. The estimator uses only bits 31:0 of table 1. Table accesses
       run only with ``CONTROL.ENABLE`` at 0 and the engine idle, so no stall falls
       between a read and its return, which takes the macro's word in the cycle after the
       read and never the held copy.
   * - 97
     - the split-done parity register loaded on every write but the last
     - No test reaches it. Every write of a split carries its region's parity, and the
       column engine takes the parity only in the ``split_done`` cycle, when the register
       holds the value loaded at word 62 of the same split.

Scan flush
----------

``make scan-flush`` runs ``scripts/scan_flush`` on the final netlist, with cell models
read from the kit's Liberty. Scan enable and test mode are held high, a pseudo-random
pattern enters each ``scan_in`` bit, and every chain must return it at its ``scan_out``
after exactly as many shifts as it holds flip-flops, inverted once per flip-flop (the
kit's scan flip-flop has only an inverting output). The chains together must hold every
flip-flop of the netlist.

``make scan-flush-bad`` shows that the flush can fail. It ties the scan input of the
middle scan flip-flop of the netlist low in a copy, and passes only when the flush
exits with a failing chain. On the clock-tree netlist of run r03 the cut fell on
``net6762``: chain 2 reported "no delay passes the pattern through", the chains held
8,098 of 9,441 flip-flops, and the flush ended in FAIL, as it must.

Four-state reset check
----------------------

In a four-state simulation every register of the RTL starts unknown, and reset alone must
make the control outputs known. ``scripts/reset_x_check`` shows this in Icarus Verilog 13
with its own small testbench, ``tb/tb_reset_x.sv``. It compiles the files of
``design.json`` and ``rtl/macros`` as they are written, with no initial values and no
Yosys step. Icarus 12 cannot elaborate the constant functions of ``compressor_tree``, so
the script stops when it finds an older version.

Both clocks run at their periods (``clk`` 1.0 ns, ``reg_clk`` 4.0 ns, 1.37 ns apart),
``scan_en`` and ``test_mode`` are 0, and every data input is held at 0. The reset pins
start high, so the synchronizers come out of their unknown state while the rest of the
design is still unknown. The pins are then pulled low off the clock edges:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Low
     - Held
   * - ``rst_n``
     - 10.3 ns to 30.3 ns
     - 20 ``clk`` cycles
   * - ``reg_rst_n``
     - 12.9 ns to 52.9 ns
     - 10 ``reg_clk`` cycles

The run ends 400 ns after ``reg_rst_n`` rises. Each output is sampled at the falling edge
of its own clock, half a period after the rising edge that set it. From the second rising
edge after its domain's pin falls, where the domain enters reset (:doc:`interface`,
"Resets"), to the end of the run, every sample must be 0 or 1. The script reads the port
list of ``staurolite_tq`` and stops when the testbench leaves a one-bit output unchecked.
Today these are ``res_ready``, ``lvl_valid`` and ``reg_ack``.

The RTL's own assertions fail on the unknown state before reset. Those are counted and
ignored, but an assertion that fails after the ``clk`` domain has entered reset fails
the check. The script prints one line per output and ends with ``reset-x: PASS`` or
``reset-x: FAIL``, and exits 1 on a failure. It exits 2 when the check cannot run, for
example on a missing or old tool, a compile error, a time-out, a run that stops early or
an output line it does not know. It also exits 2 when no output was unknown before reset,
because the registers were then set by something other than reset. A run takes about 6 s,
most of it compiling.

``scripts/reset_x_check --break`` shows that the check can fail. In a copy of the sources
under ``build/reset_x/break`` it removes the reset of ``head_valid`` and ``tail_valid`` in
``lvl_out``, so the output buffer's valid bits, and ``lvl_valid`` with them, never become
known. Both modes were run on the current RTL of the working tree (``rtl/`` as in commit
``781f638``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 22 18

   * - Run
     - ``res_ready``
     - ``lvl_valid``
     - ``reg_ack``
     - Result
   * - normal
     - known at 441 of 441 edges
     - known at 441 of 441 edges
     - known at 109 of 109 edges
     - PASS, exit 0
   * - ``--break``
     - known at 441 of 441 edges
     - unknown at 441 of 441 edges, first at 11.5 ns
     - known at 109 of 109 edges
     - FAIL, exit 1

In the ``--break`` run ``res_ready`` stays known although its stall term is unknown,
because ``CONTROL.ENABLE`` is 0 after reset and no region is in flight.

The check runs on RTL, where an ``if`` on an unknown condition takes its ``else`` branch,
so it can miss an unknown that the netlist would show. It covers one reset sequence with
idle inputs in functional mode, and only the one-bit outputs.

Not covered
-----------

The bench cannot see inside the design, so transpose ownership is checked only by the
RTL's own assertion. The phase sweeps place their stalls, gaps and resets against port
events, and which phase each unit was in follows from the fixed schedule rather than
being seen. They ran at four lanes from commit ``79fc060`` on, where a word takes one
cycle, and at two lanes from run r05 on (commit ``5a3f861``), where every run passed. Clock-domain crossings are simulated without metastability, and
sub-cycle reset pulses are applied only at the phases listed above. Scan shift is
simulated only by the flush above, which checks the chains' order and length, not
capture.

Sign-off's RTL proof compares the synthesized netlist with the RTL only with
``scan_en`` and ``test_mode`` at 0, leaves the scan outputs out, and in run r09 settled
27 of its 25,218 compare points (bits of the quantizer's ``dqscale_slot`` registers) by
20,000 random cycles rather than by proof. The bench and ``gatesim`` run the same
netlists against the reference model, but no formal check covers those 27 points.
