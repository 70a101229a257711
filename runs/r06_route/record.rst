Run r06: the 2-lane block with the flow fixes from the r04 causes
==================================================================

The frozen 2-lane RTL (commit ``351f6c7``) rebuilt from synthesis with the flow changes
that the causes found on the r04 database called for. It decided that those changes
hold at the new outline: the coefficient tables' index registers stay where the RTL has
them, the clock-tree stage needs about a third of the hold buffers, and the port
registers stay inside their window.

Flow changes
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Change and reason
   * - synthesis
     - ``synth -nordff``, so that ``memory_dff`` no longer folds the index registers
       of the coefficient tables into the inferred ROMs, which had moved them behind
       the tables and left 47 netlist registers without an RTL partner
   * - scan stitch
     - each clock branch (clock gate output, or the free-running clock) kept together
       in its chains, since 1,127 links between branches took 2,584 hold buffers in r04
   * - clock tree
     - SRAM clock buffers tapped one level above the nearest free-running leaf and
       placed beside the buffer they are a sibling of; hold margin 8 ps instead of 15
   * - global route
     - hold margin 10 ps instead of 15, as in the ECO rounds
   * - ECO rounds
     - nets on paths inside the margins lose their wires before the incremental router
       starts (the order that got past RSZ-0074 on r04), and a third round repeats the
       functional repair after the shift-mode round

Synthesis and placement
-----------------------

``-nordff`` adds 346 cells (54,949 against 54,603 in r05), mostly in the column and
row passes, whose table decode now sits behind the index registers as in the RTL. The
floorplan log at the frozen box:

.. code-block:: text

   floorplan: box 157.68 um (box_size 157.58), notch 63.18 um square
   floorplan: synthesized area 10561 um2 fills 54.1% of the 19528 um2 L core, and box_size 157.74 would give 54%

Placement met setup at SS with ideal clocks (+6.6 ps, TNS 0), at 56.9% of the L core
and no SLVT cell (52,523 cells, 0.6% RVT). ``scripts/floorplan_check.py`` passed.

Clock tree
----------

The scan stitch found 10 branches on ``clk`` and one on ``reg_clk`` and made 8 chains of
7,855 flip-flops. The first clock-tree run placed each SRAM buffer at its SRAM's pin.
That lengthened the tapped nets and made the free-running registers 24 ps later, so 107
port registers fell outside the plan's 30 ps window (worst +46.7 ps at SS). With the
buffers beside their siblings the window held:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - r05 (r04 flow)
     - r06, SRAM buffer at pin
     - r06
   * - port registers beyond 30 ps at SS
     - 0 (worst +15.5)
     - 107 (worst +46.7)
     - 0 (worst +21.6)
   * - SRAM clocks at FF, from the clock's mean
     - +4 to +39 ps
     - -31 to -1 ps
     - -19 to +68 ps
   * - endpoints below the hold margin
     - 4,752 (15 ps)
     - 1,227 (8 ps)
     - 1,254 (8 ps)
   * - hold buffers inserted
     - 7,015
     - 1,666
     - 2,435

The latest SRAM clock is that of ``u_res_buf0``, whose buffer drives 29 um of wire from
its tap. The global-route stage added 329 more hold buffers (508 in r04).

Global route
------------

No overflow, with the layer adjustments of the flow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              298258        128534           43.09%             0 /  0 /  0
   M3              467520        189764           40.59%             0 /  0 /  0
   M4              473792         94078           19.86%             0 /  0 /  0
   M5              478921         62311           13.01%             0 /  0 /  0
   M6              385918         24585            6.37%             0 /  0 /  0
   M7              391766          2144            0.55%             0 /  0 /  0
   Total          2496175        501416           20.09%             0 /  0 /  0

Setup read -31.9 ps on global-route parasitics before repair and +0.1 ps after it, and
-1.8 ps (TNS -2.5 ps) once the repaired nets were routed again; hold read +10.0 ps at
FF.

Detailed route
--------------

Detailed routing from the global-route checkpoint took 2,297 s on 8 threads and ended
clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12909.    (pass 0)
   [INFO DRT-0199]   Number of violations = 1134.     (pass 1)
   [INFO DRT-0199]   Number of violations = 513.      (pass 2)
   [INFO DRT-0199]   Number of violations = 15.       (pass 3)
   [INFO DRT-0199]   Number of violations = 0.        (pass 4)

On extracted parasitics the routed block read setup +17.4 ps and hold -1.3 ps, from the
first ECO round's own report.

.. image:: route.png

ECO rounds
----------

The first attempt of round 1 buffered the 84 ports that had no buffer of their own,
took the wires off 365 nets on paths inside the margins, found no setup violation and
added 222 hold buffers. Its detailed route of the 874 touched nets then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sec_xform.split_column.column_held\[7\]$_DFFE_PP_/SE does not have access point

Two more attempts tried the likely causes, each with its own change to the ECO script:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Attempt
     - Nets routed again
     - Result
   * - touched nets only
     - 874
     - DRT-1231 on that pin, 5 min into routing
   * - also the nets of every cell beside a new, resized or moved cell in its row
     - 2,245
     - the same DRT-1231
   * - and cells that repair added or resized padded by a site on each side
       (306 cells)
     - 2,229
     - the same DRT-1231

A fourth session repeated the round up to its legalization and compared the database
with ``route.odb``. Nothing changed around the flip-flop (SDFHx1, orientation MX): it
kept its place, the cells within 2 um of it in its row are the same, and its SE net
(``net180``, driven by a BUFx16f) kept its wire and all 35 of its cells unchanged. So
the pin loses its access point inside the router's incremental pin access, and not
through a change beside it. A likely cause is the fixed wire of another net over the
pin, which the full route had negotiated around. The next step is to take the wires
off the nets whose shapes cross the pin when the router names it, and route again.
Neither extra change helped, so both were taken out of the flow again, and ECO rounds
2 and 3 and the final stage did not run. The database of record
for the 2-lane build is therefore ``route.odb``: routed with no router violation, setup
+17.4 ps and hold -1.3 ps on the flow's extracted parasitics, 55,830 standard cells of
8,285 um\ :sup:`2`. No ``signoff run`` was made on it.

Not done in this run: the ECO rounds past the failing detailed route, the final
database, the hand-off views, the scan flush on the routed netlist and the full sign-off
run. The ECO script keeps the wire stripping (365 nets here, no RSZ-0074) and the third
round, which have not yet run to their end at two lanes.
