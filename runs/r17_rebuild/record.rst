Run r17: every level rebuilt and signed off at the current RTL
==============================================================

The build folders of run r16 were no longer on the machine, and the derivative had not
been through its views and a whole sign-off at the RTL of ``6a8805a``. Run r17 built all
three levels from synthesis at ``e8931ab`` (RTL of ``6a8805a``, flow of ``a0f3b3e``),
each in a clean clone with an empty build folder, side by side, with the two block grades
at a lower priority than the derivative. Each level then ran ``make signoff
... SIGNOFF_FLAGS=--record`` on its committed views.

.. image:: layout_tq4.png
   :width: 60%

The derivative's final database. The block's pictures are those of run r16
(``../r16_reset_fix/layout_1000.png`` and ``layout_1100.png``), since the new ones came
out byte for byte the same.

Rebuild against run r16
-----------------------

Every stage repeated run r16's figures. The derivative again read -4.8 ps of setup at SS
after ECO round 4, and the threshold-voltage ECO again swapped 62 cells and reached +22.4
ps (``reports/eco_vt.txt``)::

    eco_vt: before, func mode, setup -4.8 ps, hold 10.0 ps (worst of SS and FF)
    vt_swap: 62 cells swapped; SLVT 1532 of 80141 cells (1.9%)
    eco_vt: 62 cells to SLVT; after, setup 22.4 ps, hold 10.0 ps (worst of SS and FF)

The views of grade 1100 came out equal to the committed ones. Those of grade 1000 differ
in one table value each of ``staurolite_tq_ss.lib`` and ``staurolite_tq_shift_ss.lib``
(223.67933 against 223.67920 ps), and were committed from this run (``5ad537e``). The
derivative's views were renewed from this run (``df8797d``), with its LEF unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1000
     - Grade 1100
     - Derivative
   * - verdict with ``--record``
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 passed
   * - commit of the run
     - ``5ad537e``
     - ``5ad537e``
     - ``df8797d``
   * - setup at SS, hold at FF
     - +37.9 ps, +10.0 ps
     - +12.2 ps, +10.1 ps
     - +22.4 ps, +10.0 ps
   * - power, drop VDD / VSS
     - 77.1 mW, 1.49% / 1.47%
     - 82.9 mW, 1.64% / 1.58%
     - 86.1 mW, 1.58% / 1.38%
   * - goal ``ir_drop_pct``
     - 1.49, at most 2.08
     - 1.64, at most 2.08
     - 1.58, at most 1.79
   * - goal ``logic_energy_per_cycle_pj`` (at most 53.2)
     - 59.1, open (pending)
     - 59.0, open (pending)
     - not a goal of the derivative
   * - synthesized, placed cells
     - 54,763, 53,996
     - 54,763, 54,407
     - 81,461, 80,141
   * - coverage, mutants
     - lines 99.4%, branches 98.1%; 90% and 95%
     - the same
     - lines 99.5%, branches 98.3%; 93.3% and 95%

The figures written into ``runs/signoff.csv`` for both grades equal those of run r16.
The derivative's rows moved from run r15's (RTL before the fix) to this run's: setup
+23.8 to +22.4 ps, hold +10.0 ps in both, power 86.1 mW in both, cell area 11,672.3 to
11,669.0 um2. The whole outputs are in ``signoff_run_1000.txt``, ``signoff_run_1100.txt``
and ``signoff_run_tq4.txt``. Each run's ``make signoff`` also ran the project's own
checks (hand-off checks with 8 of 8 bad views rejected, scan flush, reset check,
measurements, ``bench-extra`` and their failure cases), and all passed.

Release
-------

``signoff run signoff/staurolite_tq4.toml --release`` on ``c07df84``, which holds the
derivative's views and its ``runs/signoff.csv`` rows of this run, said SIGNOFF PASS (30
passed, the record's 22 figures among them, ``signoff_release_tq4.txt``). At a release,
sign-off leaves the extra bench run out of coverage and mutants. The block's grades were
not run with ``--release``, which can't pass while the energy goal is open. Release 1.3
is the commit that lands this record. It changes documents and run records only against
``c07df84``, so every sign-off input is the same.

The drop bar of the integration tables
--------------------------------------

``make integration-figures`` wrote the tables of all three levels from this run. ``make
integration-figures-bad`` ran the generator against a copy of each configuration with
the drop bar at 0.01%, and it stopped each time, as it must
(``integration_figures_bad_*.txt``)::

    integration figures: the drop {'VDD': (1.582, 'u_tp_buf0.u_macro'), 'VSS': (1.3846, 'u_res_buf1.u_macro')} is over the bar of 0.01% in build/staurolite_tq4/1000/handoff/checks/bad_bar/config.toml
    integration-figures-bad: the lowered bar stops the tables, as it must

Not run
-------

A ``--release`` run of the block, which can't pass while the energy goal is open. The
thirteenth bench run is still outside ``design.json``, since signoff 1.6d refuses
thirteen runs there.
