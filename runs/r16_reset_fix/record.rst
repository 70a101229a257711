Run r16: the register port's reset fix carried into every level
===============================================================

``rtl/reg_if.sv`` now clears the request level at the edge at which the ``reg_clk``
domain enters reset (commit ``6a8805a``, review row R35). All three levels were rebuilt
from synthesis with it, each in a clean clone of ``6a8805a`` with an empty build folder,
side by side (four threads a stage, eight for placement, global route and ECO routing;
the three runs together oversubscribed the 15 cores, so the stage times below are about
twice those of run r12 and are a guide only).

.. image:: layout_1000.png
   :width: 45%
.. image:: layout_1100.png
   :width: 45%

The final databases of grade 1000 and grade 1100.

The bench before and after the fix
----------------------------------

``signoff run ... --only bench`` with ``+test=reset_reg_fields`` alone, on the RTL before
the fix: FAIL at two and at four lanes ("round 0: a table access was made from fields
driven after the reg_clk reset began"). On ``6a8805a``: PASS at both. With the run added
to the plusargs of ``design.json``, sign-off's design check failed ("bench/runs: 13 runs
(at most 12)"), so the run is an ``[[extra_bench]]`` of each configuration, and ``make
bench-extra`` runs it at two lanes (1.0 and 0.909 ns) and four lanes: PASS, 3 runs, while
``make bench-extra-bad`` (the old reset planted in a copy) fails all 3, as it must. The
item is open in ``signoff/pending`` with a reason starting ``tool:``.

Stages
------

Setup slack at SS in ps as each stage's log gives it; hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Grade 1000
     - Grade 1100
     - Derivative
   * - synthesis
     - 54,763 cells (sign-off's count)
     - the same netlist
     - 81,469 cells (Yosys count)
   * - placement, tree, global route
     - +34.2, +2.5, +19.8; 0 overflow
     - +12.8, +14.6, +10.7; 0 overflow
     - +8.5, +2.3, -4.4; 0 overflow
   * - after detailed route (round 1, before repair)
     - +37.9
     - +29.1
     - -25.0
   * - after ECO round 4
     - +37.9, hold +10.0
     - +12.5, hold +10.1
     - -4.8 (final database without the step below)
   * - threshold-voltage ECO (derivative only, ``make eco5``)
     - 
     - 
     - 62 cells to SLVT, +22.4 with round 4's parasitics; SLVT 1.9% of 80,141

The derivative's rounds left -4.8 ps on ``u_sec_xform.horizontal`` into secondary lane
3's ``sum_q1[17]``, through the select's buffer tree (``place1536``, 75 loads, 151.6 ps).
The rounds' setup repair found no violation there, since it times new nets with no
estimated parasitics. ``flow/staurolite_tq4/eco_vt.tcl`` (commit ``a0f3b3e``) swaps the
LVT and RVT cells on the failing paths to their SLVT twins on the routed database, with
no wire change. A first try with LVT cells only reached +1.2 ps; with RVT as well, +22.4.

Sign-off
--------

Block, ``make signoff GRADE=G SIGNOFF_FLAGS=--record`` in each clone with the views of
this run (``signoff_run_1000.txt``, ``signoff_run_1100.txt``): SIGNOFF OPEN, 28 passed,
open only ``goals`` on ``logic_energy_per_cycle_pj`` (pending, deferred), not applicable
frozen, antenna, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1000
     - Grade 1100
   * - setup at SS
     - +37.9 ps
     - +12.2 ps
   * - hold at FF
     - +10.0 ps
     - +10.1 ps
   * - power, drop VDD / VSS
     - 77.1 mW, 1.49% / 1.47%
     - 82.9 mW, 1.64% / 1.58%
   * - goal ``ir_drop_pct`` (at most 2.08)
     - 1.49, pass
     - 1.64, pass
   * - goal ``logic_energy_per_cycle_pj`` (at most 53.2)
     - 59.1, open
     - 59.0, open
   * - synthesized, placed cells
     - 54,763, 53,996
     - 54,763, 54,407
   * - coverage, mutants
     - lines 99.4%, branches 98.1%; pass
     - the same

Derivative: only ``signoff run signoff/staurolite_tq4.toml --only slack`` ran on its new
final database (``signoff_slack_tq4.txt``): PASS, setup +22.4 ps, hold +10.0 ps. Its
hand-off views and a whole sign-off run were not made in this run, so its committed views
and sign-off record are still those of run r15, which has the RTL before the fix.

Not run
-------

The derivative's hand-off, view checks and full sign-off; a ``--release`` run of any level;
``make measure`` and ``make path-readout-final`` on these databases; CI on a clean clone of
the last commit.
