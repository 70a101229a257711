Runs
====

One row per run that decided something. Slack is at SS for setup and at the worst of
SS and FF for hold, in ps. Area is standard-cell area after the stage, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ``d633eb4``
     - placement (170.1 um box)
     - +15.6 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 11,348
     - :doc:`r01_place/record`
   * - r02
     - ``c96e519``
     - placement (frozen 180.09 um box)
     - +14.1 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 11,275
     - :doc:`r02_place_frozen/record`
   * - r03
     - ``231dc1c``
     - global route (detailed routing stopped in its first pass)
     - -1.2 (global-route parasitics)
     - -1.7
     - +14.8 (FF)
     - 0
     - not yet routed
     - not measured
     - :doc:`r03_route/record`
   * - r04
     - ``2d522c2``
     - GDS, two ECO rounds, full sign-off (SIGNOFF OPEN with the pending list)
     - -18.9 (sign-off, after ECO round 2); +9.7 after ECO round 1
     - -100.9
     - -2.7 (FF)
     - 0
     - 0 (router and sign-off ``drc``)
     - 12,050 after ECO round 2
     - :doc:`r04_signoff/record`
   * - r05
     - ``a4d55fd``
     - placement, 2 lanes (frozen 157.68 um box)
     - +6.0 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 7,864
     - :doc:`r05_place/record`
   * - r06
     - ``c6cce59``
     - detailed route, 2 lanes, rebuilt with the r04 fixes; ECO round 1 stopped in its
       detailed route (DRT-1231)
     - +17.4 (extracted, flow)
     - 0
     - -1.3 (FF, extracted, flow)
     - 0
     - 0 (router)
     - 8,285 after routing
     - :doc:`r06_route/record`
   * - r07
     - ``8113990``
     - final database, GDS, views, full sign-off (SIGNOFF FAIL: one hold endpoint, 32
       slew pins, RTL proof open)
     - +17.5 (sign-off)
     - 0
     - -0.9 (shift, FF, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 8,316.6 (sign-off)
     - :doc:`r07_signoff/record`
   * - r07b
     - ``8844436``
     - ECO rounds again with the r07 fixes, final database, views, full sign-off
       (SIGNOFF FAIL: six hold endpoints in shift mode, RTL proof open)
     - +17.6 (sign-off)
     - 0
     - -5.5 (shift, FF, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 8,313.7 (sign-off)
     - :doc:`r07_signoff/record`
   * - r07c
     - ``85109ee``
     - ECO round 2 again on r07b's round-1 database, stopped before round 3
     - +17.6 (flow)
     - 0
     - -3.4 (shift, FF, flow)
     - 0
     - 0 (router)
     - not measured
     - :doc:`r07_signoff/record`
   * - r08
     - ``f613fdb``
     - rebuilt from the clock tree with SRAM clock feeds and scan chains by clock leaf;
       final database, views, full sign-off (SIGNOFF OPEN: RTL proof pending)
     - +23.8 (sign-off)
     - 0
     - +6.2 (shift, FF, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 8,166.7 (sign-off)
     - :doc:`r08_signoff/record`
   * - r09
     - ``d593116`` (flow), ``b72a8a5`` (release 1.0)
     - clean checkout rebuilt from synthesis with the RTL-proof synthesis fix and the
       shift round's 15 ps port margin; final database, views, full sign-off
       (SIGNOFF PASS, 29 passed) and ``signoff run --release``
     - +31.9 (sign-off)
     - 0
     - +10.0 (func and shift, FF, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 8,168.9 (sign-off)
     - :doc:`r09_release/record`
   * - r10
     - ``fad0679``
     - grade 1100 trial, judged at global route; stopped in detailed route for the grid
       change
     - -5.3 (global route)
     - -9.3
     - +10.0 (FF, global route)
     - 0
     - not routed
     - not measured
     - :doc:`r10_grade_trial/record`
   * - r11
     - ``2727ff2`` (flow)
     - both grades rebuilt from synthesis with the second M8 pair; final databases and
       views; sign-off cut off when the machine stopped
     - +31.9 (1000), +13.4 (1100), flow
     - 0
     - +10.1 (func, FF, flow)
     - 0
     - 0 (router)
     - not measured
     - :doc:`r11_rebuild/record`
   * - r12
     - ``49bc3a7`` to ``06e0791`` (flow), ``8c7d328`` (release 1.1)
     - both grades from synthesis on a new machine; ECO round 4 added after the first
       pass; final databases, views, full sign-off of both grades (SIGNOFF PASS) and
       ``signoff run --release`` of each
     - +31.9 (1000), +13.4 (1100), sign-off
     - 0
     - +10.1 (func and shift, FF, both grades, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 8,168.3 (1000), 8,211.3 (1100), sign-off
     - :doc:`r12_release/record`
   * - r13
     - ``d9a4cab`` (clean clone)
     - four-lane derivative ``staurolite_tq4``: synthesis (81,467 cells), frozen 180.63 um
       box, seeded placement, clock tree and global route
     - +1.1 (global-route parasitics, after repair)
     - 0
     - +10.0 (FF, global route, 175 hold buffers)
     - 0
     - not routed
     - 11,633.0 after global route
     - :doc:`r13_tq4_place/record`
   * - r14
     - ``d9a4cab`` flow, working checkout
     - sign-off, first pass (SIGNOFF FAIL: clock slew, rebuilt, record)
     - +20.6
     - 0
     - +10.0 (FF, both modes)
     - 0
     - 0 (router and drc)
     - 11,674
     - :doc:`r14_tq4_first/record`
   * - r15
     - ``34ad8fd`` to ``9b08fcd`` (clean clones)
     - derivative from synthesis with repeaters to far clock sinks, views and sign-off
       (SIGNOFF PASS with ``--record``); both grades of the block rebuilt from synthesis
       and signed off again; release 1.2
     - +23.8 (derivative), sign-off
     - 0
     - +10.0 (func and shift, FF, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 11,672.3 (derivative), sign-off
     - :doc:`r15_tq4_release/record`
   * - r16
     - ``6a8805a`` to ``a0f3b3e`` (clean clones)
     - all three levels from synthesis with the register port's reset fix; the block's
       grades signed off with ``--record`` (SIGNOFF OPEN, only the deferred energy goal);
       the derivative through a threshold-voltage ECO and sign-off ``slack`` only
     - +37.9 / +12.2 (block), +22.4 (derivative), sign-off
     - 0
     - +10.0 (FF, sign-off)
     - 0
     - 0 (router)
     - 8,170.7 / 8,205.7 (block), sign-off
     - :doc:`r16_reset_fix/record`
   * - r17
     - ``e8931ab`` to ``c07df84`` (clean clones)
     - all three levels from synthesis again, every stage as in run r16; each level signed
       off with ``--record`` (block grades SIGNOFF OPEN, only the deferred energy goal;
       derivative SIGNOFF PASS, and PASS with ``--release``); release 1.3
     - +37.9 / +12.2 (block), +22.4 (derivative), sign-off
     - 0
     - +10.0 (FF, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 8,170.7 / 8,205.7 (block), 11,669.0 (derivative), sign-off
     - :doc:`r17_rebuild/record`
   * - r18
     - ``de2432f`` (clean clones, run r17's databases)
     - sign-off only, with the register-port field rounds inside ``reset_reg``: block
       grades SIGNOFF OPEN, only the deferred energy goal; derivative SIGNOFF PASS, and
       PASS with ``--release``
     - +37.9 / +12.2 (block), +22.4 (derivative), sign-off
     - 0
     - +10.0 (FF, sign-off)
     - 0
     - 0 (router and sign-off ``drc``)
     - 8,170.7 / 8,205.7 (block), 11,669.0 (derivative), sign-off
     - :doc:`r18_reset_reg/record`
