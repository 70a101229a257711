Run r18: every level signed off with the register-port field rounds inside ``reset_reg``
=========================================================================================

The locked testbench moved the eight rounds of a ``reg_clk`` reset that enters at the
first edge of a request (the case of review row R35) into ``+test=reset_reg``, as its
second part (task ``reset_reg_field_rounds``), and dropped ``+test=reset_reg_fields``.
The bench therefore has twelve runs, which sign-off's design check allows, and every
``design*.json`` already lists those twelve. Commit ``de2432f`` copied the bench in and
removed what had stood in for the thirteenth run: the ``[[extra_bench]]`` of both
sign-off configurations, the ``tool:`` row of ``signoff/pending``, ``scripts/bench_extra``,
the targets ``bench-extra`` and ``bench-extra-bad`` and their CI lane.

The layouts do not change. Run r18 signed each level off at ``de2432f`` on the final
databases of run r17 (RTL of ``6a8805a``, flow of ``a0f3b3e``), copied into a clean clone's
build folder, with ``make signoff`` (grade 1000, ``GRADE=1100``, ``LEVEL=staurolite_tq4``).
Every stage's content stamp matched, so no flow stage ran again; the hand-off views were
written again from the same databases and sign-off's ``rebuilt`` found them equal to the
committed ones. ``--record`` was not given, since no figure moved: ``runs/signoff.csv``
keeps run r17's rows, and sign-off's ``record`` check compared each run with them.

The case on the RTL before the fix
----------------------------------

``reset_reg_probe.txt`` holds ``+test=reset_reg`` built with Verilator from the RTL of
``de2432f`` and from a copy of it in which ``req_level`` clears under ``reg_rst`` again
(the register port before ``6a8805a``), at two lanes with ``clk`` at 1.0 and 0.909 ns and
at four lanes. The RTL passes at all three. The copy fails all eight rounds at all
three, for example::

    BENCH FAIL: 20256000 ps: round 0: a table access was made from fields driven after the reg_clk reset began
    BENCH FAIL: 20384000 ps: round 1: CONTROL.ENABLE was cleared by a write from fields driven after the reg_clk reset began

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1000
     - Grade 1100
     - Derivative
   * - verdict (``make signoff``)
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF PASS, 30 passed
   * - open
     - goal ``logic_energy_per_cycle_pj`` 59.1 pJ (pending, at most 53.2)
     - the same goal, 59.0 pJ (pending)
     - none
   * - ``reset_reg`` in ``bench`` (RTL)
     - PASS, 16 regions, 24,032 ``clk`` cycles
     - PASS, 16 regions, 25,429 ``clk`` cycles
     - PASS, 16 regions, 19,784 ``clk`` cycles
   * - ``reset_reg`` in ``gatesim`` (synthesized and final netlists, runs ``ones``, ``seed1`` to ``seed3`` each)
     - 8 of 8 PASS
     - 8 of 8 PASS
     - 8 of 8 PASS
   * - ``record`` against run r17's rows
     - 23 of 23
     - 23 of 23
     - 22 of 22

The ``figures`` line of each run equals run r17's, and so do coverage and mutants:
lines 99.4%, branches 98.1%, mutants 90% and 95% for the block; lines 99.5%, branches
98.3%, mutants 93.3% and 95% for the derivative, with the same survivors. The whole
outputs are in ``signoff_run_1000.txt``, ``signoff_run_1100.txt`` and
``signoff_run_tq4.txt``, and ``reset_reg_runs.txt`` lists the verdict of every
``reset_reg`` simulation in them. Each ``make signoff`` also ran the project's own
checks (hand-off checks with 8 of 8 bad views rejected, scan flush, four-state reset
check, measurements and their failure cases), and all passed.

``signoff run signoff/staurolite_tq4.toml --release`` on ``de2432f`` said SIGNOFF PASS, 30 passed, with run r17's 22 recorded figures compared
(``signoff_release_tq4.txt``). The block's grades were not run with ``--release``, which
can't pass while the energy goal is open.

Not run
-------

A ``--release`` run of the block, which can't pass while the energy goal is open. No
stage of the flow, since no input of one changed.
