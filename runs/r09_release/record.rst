Run r09: release 1.0
====================

The 2-lane block built from synthesis to GDS in a clean checkout with an empty build
folder, then signed off with ``make signoff`` and released with ``signoff run
--release``. This is the release record of Staurolite-TQ 1.0.

.. image:: layout.png
   :width: 60%

Commits
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - What it holds
   * - ``d593116``
     - the design, constraints and flow of the release: the synthesis that maps the slot
       arrays before ``synth`` and keeps the three header recoders (for the RTL proof),
       the clock tree with SRAM clock feeds, scan chains by clock leaf, and the ECO
       rounds with the shift round's 15 ps port margin; the pending list removed
   * - ``802b90d``
     - ``d593116`` with the Liberty models and scan description of ``views/`` copied
       from this run's hand-off (LEF and SDC came out unchanged); no flow input changes
   * - ``b72a8a5``
     - ``802b90d`` with ``runs/signoff.csv`` as the record run below wrote it. This is
       the release commit, tagged ``release-1.0``.

How it was run
--------------

1. A clean clone of ``d593116`` with ``build/`` linked to an empty folder ran ``make
   signoff SIGNOFF_FLAGS="--release --record"``. Every stage ran from synthesis: the
   flow, the hand-off views, their checks, the scan flush, the reset check and the own
   measurements all passed. The last step, ``signoff run``, stopped at once with
   ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
   of your own``, since ``--release`` and ``--record`` can't share a run. The new
   Liberty models and scan description differed from the committed ``views/`` of run
   r08, so they were copied and committed (``802b90d``).
2. The same checkout was fast-forwarded to ``802b90d`` and ran ``make signoff
   SIGNOFF_FLAGS=--record`` to its end. No flow stage ran again, since the content
   stamps of every stage's inputs matched; the project's own checks ran again and then
   the full ``signoff run``: **SIGNOFF PASS**, 29 passed, not applicable: frozen,
   antenna, levels, faults, record (``signoff_run.txt``). It wrote
   ``runs/signoff.csv``, committed as ``b72a8a5``.
3. The same checkout, fast-forwarded to ``b72a8a5`` with a clean tree, ran ``signoff
   run signoff/staurolite_tq.toml -j 8 --release --out build/signoff_release``
   (``signoff_release.txt``).

Flow stages of step 1, wall time on this machine with the pinned thread counts (4 a
stage, 8 for placement, global route and detailed route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 203
     - 54,769 cells by unit (sign-off counts 54,761)
   * - floorplan, placement
     - 81, 676
     - setup +37.7 ps at SS with ideal clocks
   * - clock tree
     - 684
     - 615 hold buffers; port registers within 27 ps of the mean
   * - global route
     - 649
     - 0 overflow; setup -34.6 ps before repair, +0.1 ps after; hold +10.0 ps with 83
       buffers
   * - detailed route
     - 1,881
     - 0 router violations
   * - ECO round 1 (func)
     - 1,336
     - before: setup +31.7, hold +0.1 ps; 112 hold buffers, routed at the first
       attempt; after: setup +31.9, hold +8.6 ps at FF; shift hold -28.6 ps at FF
   * - ECO round 2 (shift)
     - 1,291
     - before: hold -43.6 ps (15 ps port margin); 271 hold buffers, routed at the
       first attempt; after: func and shift hold +10.0 ps at FF
   * - ECO round 3 (func)
     - 139
     - nothing to repair (setup +31.9, hold +10.0 ps)
   * - final, GDS
     - 220, 21
     - 53,991 placed cells

Sign-off
--------

From ``signoff_run.txt`` (step 2):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS staurolite_tq: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps, sign-off)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +31.9
     - +249.5
     - +321.0
     - +26.6
     - +16.0
     - +10.0
   * - shift
     - +361.9
     - +530.9
     - +623.1
     - +26.6
     - +16.0
     - +10.0

Other figures of the run: static drop 2.08% on VDD (14.5 mV, at ``u_tp_buf0``) and
1.79% on VSS at 77.1 mW on the sustained workload (TT); cell area 8,168.9 um2; 53,991
placed cells; 50,499 logic cells (buffers and ties aside); 7,886 registers; clock pin
slew 36.6 ps at TT; port registers within 26.9 ps of the clock's mean at SS; 0 router
and 0 judged DRC violations (the deck ran on 52 of 256 windows); wire 292,323 um.

The RTL proof passes with three notes, quoted here as the tool printed them: it compares
only with ``scan_en = 0, test_mode = 0``; the scan outputs are not compared; and 27 of
25,218 compare points (bits of the quantizer's ``dqscale_slot``) rest on 20,000 random
cycles rather than a proof.

Release
-------

Step 3, ``signoff run --release`` on the release commit, passed every check and every
release bar, the comparison with the record included (full log in
``signoff_release.txt``):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS staurolite_tq: 30 passed; not applicable: frozen, antenna, levels, faults

Its report says ``"release": true``. No item is open, and ``signoff/pending`` does not
exist at this commit. The integration notes' tables (``doc/integration/``) were written
from this run's final database and its report.

Own measurements
----------------

From ``make measure`` on the final database (step 1; step 2 ran it again on the same
files):

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - hold buffers in the final database
     - 983
     - 1,081
   * - of them ahead of SRAM inputs
     - 204
     - 173
   * - of them on scan links
     - 58
     - 62
   * - register to register, functional
     - 289
     - 245
   * - at ports
     - 432
     - 601
   * - clk insertion, mean at SS / FF (ps)
     - 276.9 / 164.3
     - 290.4 / 175.0
   * - clk skew at SS / FF (ps)
     - 85.1 / 61.0
     - 80.8 / 59.0
   * - SRAM clocks from the mean at FF (ps)
     - -33.2 to -15.2
     - -32.7 to -20.1
   * - port registers, worst offset at SS / FF (ps)
     - +17.2 / +20.0
     - +27.0 / +24.9
   * - utilization of the L core
     - 58.0%
     - 58.1%
   * - SLVT share
     - 0.1% of 54,172 cells
     - 0.1% of 53,991 cells

The port hold buffers grew by 169: the shift round repairs with the ports' earliest
input arrival moved 15 ps earlier than the constraints (``flow/eco.tcl``), which r08 did
not. The clock figures are the same in both modes. ``lef-check`` and both
``liberty-check`` runs pass (every compared figure within 5 ps, every budget met),
``handoff-bad`` rejects 6 of 6 bad views, the scan flush passes on the final netlist
(8 chains, 7,886 flip-flops), ``reset-x`` passes, and ``scan-flush-bad``,
``measure-bad`` and ``reset-x-bad`` fail on their bad inputs, as they must.
