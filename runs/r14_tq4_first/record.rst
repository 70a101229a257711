Run r14: four-lane derivative, first full pass to sign-off
==========================================================

Run r14 takes the four-lane derivative ``staurolite_tq4`` from the global-route database
of run r13 (clean clone of ``d9a4cab``) through detailed route, the four ECO rounds,
the final database, GDS and the hand-off views, in the working checkout with the flow
scripts of ``d9a4cab``. ``signoff run signoff/staurolite_tq4.toml -j 8`` ran once on
the result, without ``--record``. It is not a clean-checkout run and the derivative is
not signed off.

Verdict
-------

``SIGNOFF FAIL staurolite_tq4-1000 (not signed off): 27 passed; failed: clocks,
rebuilt, record`` (``signoff_run.txt``). The failures fall into three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Cause
   * - Setup by path group
     - none; +20.6 ps at SS (``u_row_xform`` lane 0), +210.7 at TT, +298.4 at FF
     - the quantizer-lane path of +1.1 ps at global route gained in detailed route
   * - Hold by corner and mode
     - none; func and shift +31.1 (SS), +18.4 (TT), +10.0 ps (FF)
     -
   * - Clock slew
     - 110.99 ps at TT against 60, ``u_reg_if.u_req_sync.first_stage`` and one more
       ``reg_clk`` pin, both modes
     - not diagnosed yet; the ``reg_clk`` branch to the synchronizer
   * - DRC, LVS, antenna
     - drc and lvs pass; the kit has no antenna rules
     -
   * - Port budgets
     - pass; port-register skew 28.0 ps at SS (at most 50)
     -
   * - Drop
     - VDD 1.58%, VSS 1.39% at 86.1 mW (limits of the chip share 2.08% and 1.79%)
     - estimate at global route was 1.73% and 1.51% at 87.0 mW
   * - rebuilt
     - views not committed at the time of the run
     - views of this run are in ``views/staurolite_tq4/1000``; their own checks
       (``make handoff-check handoff-bad LEVEL=staurolite_tq4``) were not run
   * - record
     - no row in ``runs/signoff.csv``
     - the run was made without ``--record``

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result (flow's own timing, extracted)
   * - route
     - 1,101
     - 0 router violations
   * - eco (functional)
     - 935
     - before: setup +21.8 ps, hold -0.2 ps; after: setup +20.6, hold +9.2 (FF);
       shift hold -36.8 ps at FF
   * - eco2 (shift hold)
     - 795
     - shift hold -51.8 to +10.0 ps at FF
   * - eco3 (functional)
     - 819
     - 3 nets; setup +20.6, hold +10.0 ps
   * - eco4 (shift hold)
     - 97
     - nothing to repair
   * - final
     - 204
     -

Each ECO round routed at its first attempt.

SRAM clocks
-----------

On the final database (``make measure LEVEL=staurolite_tq4``) the SRAM clock pins
arrive 39.8 to 69.6 ps ahead of the register mean at SS and 22.3 to 37.3 ps ahead at
FF. At global route (``paths_global_route.txt``) setup into the SRAMs had +209.9 ps or
more at SS and hold out of them +112.0 ps or more at FF, while hold into the SRAMs
(their 50 ps hold time) bound at +10.2 ps. The early SRAM clock therefore costs neither
setup into the SRAMs nor hold out of them, and the tree was left unchanged. The same
readout on the final database was not run.

Other figures
-------------

Sign-off figures: 81,459 synthesized cells, die area 32,627 um\ :sup:`2`, cell area
11,674 um\ :sup:`2`, wire length 403,510 um, 86.1 mW, latency 325 cycles. SLVT 0.8% of
80,186 cells (``make measure``). Clock insertion at SS 235.6 to 334.6 ps (skew 99.0),
at FF 142.7 to 213.4 ps (skew 70.7). The rtl check passes with 49 of 31,701 compare
points on random simulation. Not run on this database: the named-path readout at
sign-off, the view checks, the scan flush and the ``--record`` and ``--release`` runs.
