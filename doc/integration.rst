Integration notes
=================

``staurolite_tq`` is delivered as a flat hard macro with an L-shaped outline. The chip
places the entropy coder in the notch at the northeast corner, and four instances of the
block serve 8K60 mode decision. This note covers what the chip needs from the block and
what the block expects of the chip. Port behaviour is in :doc:`interface`.

Views
-----

``make handoff`` builds every view from the routed database into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``staurolite_tq.gds``
     - layout, with the L outline as built
   * - ``staurolite_tq.lef``
     - abstract with the L outline, pins and obstructions on M1 to M7, supply pins on M9
   * - ``staurolite_tq.v``
     - final netlist
   * - ``staurolite_tq_ss.lib``, ``staurolite_tq_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session with one
       corner loaded and from constraints without a driving cell
   * - ``staurolite_tq.spef``
     - parasitics of the routed block
   * - ``staurolite_tq.sdc``
     - functional-mode constraints at the block's ports

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pins
     - Edge
     - Neighbour
   * - ``clk``, ``rst_n``, ``res_*``
     - west edge, middle third
     - residual source
   * - ``lvl_*``
     - notch's south and west edges, near the inner corner
     - entropy coder
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - southwest corner
     - register bus
   * - ``scan_*``, ``test_mode``
     - south edge
     - test controller

Every switching port has a buffer of its own beside its pin, and the clock ports drive
the roots of the block's trees.

Timing budgets at the ports count from the mean clock arrival at the block's registers.
The chip's clock tree should deliver ``clk`` to the block pin so that the source and the
entropy coder see the budgets below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input budget
     - Output budget
   * - residual stream
     - 450 ps
     - 450 ps
   * - level stream
     - 400 ps (``lvl_ready``)
     - 350 ps
   * - register port (``reg_clk``)
     - 2.0 ns
     - 2.0 ns
   * - scan (shift mode, 5 ns)
     - 2.0 ns
     - 2.0 ns

``lvl_ready`` is the tightest input. It reaches one stall register in every unit group
across both arms of the L within the same cycle, so the entropy coder should drive it
from a register close to the notch.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous, and ``clk`` must run at least four times as
fast as ``reg_clk``. Each has its own active-low reset. A reset may be applied to one
domain alone at any time (see :doc:`interface` for what each does). In test mode the
resets follow their pins directly.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on M9 straps that follow the chip
grid's pitch. M8 and M9 above the block carry only the grid. Signals stay on M1 to M7.
The block's static IR drop is measured from its own M9 pins, and the whole 3% budget of
the specification is used at this level, so the chip grid must deliver the supply to the
M9 pins with no further drop allowed by this budget.

Run r04 does not meet that budget yet. With the stated macro powers it measured 3.54% on
VDD, at the supply pins of the 64x64 SRAMs, where their M4 bars join the grid through
few cuts. Standard cells stay within 1.6%. A trial with denser M5 straps over the SRAMs
read 2.01% on VDD and 1.83% on VSS (see ``runs/r04_signoff``).
