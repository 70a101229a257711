Integration notes
=================

``staurolite_tq`` is delivered as a flat hard macro with an L-shaped outline, built at
two transform lanes. The chip carries four instances for 8K60 mode decision and places
an entropy coder in the notch at the northeast corner of each, where the level stream
leaves on the notch's inner edges. These notes cover what the chip needs from the block
and what the block expects of the chip. Port behaviour is specified in :doc:`interface`
and the function in :doc:`plan`.

The block comes in two speed grades of the same RTL, outline, macro and pin placement:
grade 1000 with ``clk`` at 1.0 GHz and grade 1100 with ``clk`` at 1.1 GHz (909 ps).
Each grade has its own build, sign-off and views (``views/1000``, ``views/1100``). Port
budgets, the register clock, scan shift and every other target are the same for both.
Where the figures differ, the notes give a table for each grade.

The tables below are written by ``scripts/integration_figures`` from the hand-off views
and the reports of one run, and each names that run. They are committed together with
the generator under ``doc/integration/GRADE/``. After a new run, ``make
integration-figures GRADE=G RUN="run rNN final database"`` writes them again, and stops
if a drop is over the level's bar. The present tables of every level come from the final
databases of run r17, the run of release 1.3, and the static drop from its ``signoff
run`` of each level (``runs/r17_rebuild``).

Views
-----

``make handoff GRADE=G`` builds every view of a grade from its final database into
``build/G/handoff``. The small text views are also committed under ``views/G/`` (``make
views`` copies them there),
and sign-off's ``rebuilt`` check compares each committed copy with the one just built,
so a change in the layout that alters a view cannot pass unnoticed. GDS, netlist and
SPEF are large build products, which the project keeps out of the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - File
     - Committed
     - Contents
   * - ``staurolite_tq.gds``
     - no
     - layout with the L outline as built
   * - ``staurolite_tq.lef``
     - yes
     - abstract with the L outline as obstructions on M1 to M7, signal pins on M4 and M5,
       and every M8 and M9 supply strap as a pin
   * - ``staurolite_tq.v``
     - no
     - final netlist, without taps and fillers
   * - ``staurolite_tq_ss.lib``, ``staurolite_tq_ff.lib``
     - yes
     - functional-mode timing models at SS (0.63 V, 100 C) and FF with the latest
       clock-to-output, each written in a session with one corner loaded and from
       constraints without a driving cell
   * - ``staurolite_tq_ss_min.lib``, ``staurolite_tq_ff_min.lib``
     - yes
     - the same models with the earliest clock-to-output, read with ``read_liberty -min``
       beside the model of their corner
   * - ``staurolite_tq_shift_ss.lib``, ``staurolite_tq_shift_ff.lib`` and their ``_min``
       models
     - yes
     - scan shift timing models, written in the same way from the shift constraints
   * - ``staurolite_tq.spef``
     - no
     - parasitics of the routed block
   * - ``staurolite_tq_func.sdc``, ``staurolite_tq_shift.sdc``
     - yes
     - the constraints of each mode at the block's ports, in ps and fF
   * - ``staurolite_tq_scan.txt``
     - yes
     - scan chains traced from the final netlist, with the cell order in
       ``staurolite_tq_scan_cells.txt`` beside it

Each mode has its own pair of models at each corner. Functional mode has
``staurolite_tq_ss.lib`` and ``staurolite_tq_ss_min.lib`` at SS and
``staurolite_tq_ff.lib`` and ``staurolite_tq_ff_min.lib`` at FF, and scan shift has
``staurolite_tq_shift_ss.lib``, ``staurolite_tq_shift_ss_min.lib``,
``staurolite_tq_shift_ff.lib`` and ``staurolite_tq_shift_ff_min.lib``. The chip times
functional mode with the functional models and scan shift with the shift models and
``staurolite_tq_shift.sdc``. Every model has a library name of its own, the file name
without ``.lib``, and the same cell ``staurolite_tq``, so both modes can be loaded in one
chip session, each mode in a scene of its own.

ASAP7 has a single set of extraction rules, so there is no maximum or minimum RC corner
to extract. The one SPEF serves the slow and the fast corner alike, as it does in the
block's own sign-off, and the 5% net derate of the constraints is the only allowance for
wire variation. The chip must read it for both corners.

``make handoff-check`` reads the views back. The LEF check compares outline, pins and
straps with the final database. The Liberty check times every port group through the
two models of a mode and corner in a top that holds one instance, and flat through the
final netlist with its SPEF, and requires both to agree within 5 ps and every budget to
be met. It runs for both modes at both corners, and the tables below give the functional
figures. ``make handoff-bad`` shows that each check rejects a bad copy of its view.

Outline and pins
----------------

.. include:: integration/1000/pins.rst

Both grades have the same pins; the table is that of grade 1000, and grade 1100's
(``integration/1100/pins.rst``) gives the same positions.

Every pin is 0.24 um deep and 0.024 um wide, centred on a track of its layer. Pins on
vertical edges use M4 and pins on horizontal edges M5. On the notch's inner edges the pins
lie inside the block and reach to its edge, starting 1 um from the inner corner, so that
the entropy coder meets ``lvl_ready`` and ``lvl_data[31:0]`` along the south edge of the
notch and ``lvl_valid`` and ``lvl_data[63:32]`` up its west edge.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. Rails run on M1 and M2 and straps on
M5 to M7. M8 and M9 carry straps of 1.6 um on the chip grid's pitch of 21.6 um, with
``VDD`` and ``VSS`` half a pitch apart. M8 also has a second pair a quarter pitch on from
each chip-grid pair (``VDD`` 5.4 um after a ``VDD`` strap, ``VSS`` 5.4 um after a ``VSS``
strap), which shortens the path from M7 to the M9 pins. Nothing else of the block lies
on M8 or above. The LEF gives every M8 and M9 strap as a pin of its net and no obstruction on
those layers, so the chip's own M8 and M9 straps continue straight over the block when
they lie on the block's straps. The chip connects there, over the whole length of each
strap. An instance must therefore be placed so that the chip's ``VSS`` straps fall on
the centres below (and ``VDD`` on those half a pitch on), and no chip strap of the other
net may cross the block. The chip's M8 straps on that pitch stay 3.8 um clear of the
block's extra pairs.

Grade 1000 (1.0 GHz):

.. include:: integration/1000/grid.rst

Grade 1100 (1.1 GHz):

.. include:: integration/1100/grid.rst

The drop is sign-off's static analysis of the block alone, fed at its M9 pins with ideal
supplies, at the power of the testbench's sustained workload and the stated SRAM powers.
The drop of the chip grid up to those pins adds to it. Sign-off holds the block's drop on
either rail to 2.08% (a goal on its figure ``ir_drop_pct`` in
``signoff/staurolite_tq.toml``), so the chip grid keeps at least 0.92% of the 3% limit of
the specification, the last column, in both grades.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous, and ``clk`` must run at least four times as fast
as ``reg_clk``. The chip delivers each clock to its pin. Insertion delay below counts from
the pin with the specification's ``BUFx4`` driving it, includes the 5% derate and is taken
midway between the early and the late arrival. The
scan shift mode uses the same trees with every clock gate held open, so its insertion
equals that of functional mode.

Grade 1000 (1.0 GHz):

.. include:: integration/1000/clocks.rst

Grade 1100 (1.1 GHz):

.. include:: integration/1100/clocks.rst

Skew covers every register and SRAM clock pin. The SRAMs are tapped off the tree on
their own and lie furthest from the mean. The registers on port paths stay within 30 ps
of the mean, which the last column shows.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, not from the clock
pin. If the chip delivers ``clk`` to the block's pin one mean insertion delay earlier
than to the registers of the residual source and the entropy coder, their clock edges
line up with the block's. The source then has the input budget from its own clock edge
to the block's pin, and the entropy coder has the output budget from the block's pin to
its registers, setup time included. The budgets are those of the specification:

.. list-table::
   :header-rows: 1

   * - Interface
     - Input
     - Output
     - Clock
   * - residual stream
     - 450 ps
     - 450 ps
     - ``clk``
   * - level stream
     - 400 ps (``lvl_ready``)
     - 350 ps
     - ``clk``
   * - register port
     - 2.0 ns (``reg_req``)
     - 2.0 ns
     - ``reg_clk``
   * - scan ports in functional mode, chains 0 to 6
     - 500 ps
     - 500 ps
     - ``clk``
   * - scan ports in functional mode, chain 7
     - 2.0 ns
     - 2.0 ns
     - ``reg_clk``
   * - every port in shift mode
     - 2.0 ns
     - 2.0 ns
     - either

Every input and output has a hold budget of zero from the same mean arrival. ``reg_write``,
``reg_addr`` and ``reg_wdata`` are held by the master until ``reg_ack`` or a ``reg_clk``
reset and go straight to capture registers in ``clk``, so they carry no budget but a bound
of one ``clk`` period (1.0 ns, or 909 ps at grade 1100) inside the block, ignoring clock
latency. ``rst_n`` and ``reg_rst_n`` are asynchronous and carry the
same bound.

The table below gives the slack of each port group against these budgets and the
clock-to-output delays from the clock pin, at a load of 4 fF, first timed flat and then
through the models. Flat, the groups ``reg_fields`` and ``resets`` show the slack against
the 1.0 ns bound.

Grade 1000 (1.0 GHz):

.. include:: integration/1000/ports.rst

Grade 1100 (1.1 GHz):

.. include:: integration/1100/ports.rst

Every budget is met at both corners, flat and through the models. The models need some
care at the chip. ``write_timing_model`` takes the SDC's derates out while it
characterizes and gives each output a single table, from the latest paths. Through such a
model, setup and hold at the inputs read up to 31 ps optimistic against flat timing, and
the earliest clock-to-output up to 88 ps late (run r06 routed database, SS).
``flow/handoff.tcl`` therefore times every input check again with the derates, and every
output at each load of its table, and writes these figures over the tool's. The earliest
clock-to-output goes into the ``_min`` model. The models thus carry the block's own 5%
OCV, and the chip must read both models of a corner and keep its own derates off the
block's arcs, for example:

.. code-block:: tcl

   read_liberty staurolite_tq_ss.lib
   read_liberty -min staurolite_tq_ss_min.lib
   set_timing_derate -cell_delay -early 1.0 $tq_instances
   set_timing_derate -cell_delay -late 1.0 $tq_instances

The output pins have no capacitance of their own in the models, because each table counts
from the chip's load alone and holds the block's port net inside. The access fields and
the resets keep the tool's arcs, which stand for the 1.0 ns bound only as a setup time to
``clk``, so those pins must keep a bound of their own at the chip.

The shift models are written in the same way with one difference. OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, so with ``scan_en`` held
as in ``staurolite_tq_shift.sdc`` the chains that start or end behind a gate would get no
arcs, and the budgets would count from the ungated registers alone. The shift models are
therefore characterized with ``scan_en`` free. They then also carry the functional paths
into the D inputs of the scan flip-flops, timed against the shift budgets, which can only
make them more pessimistic. ``scan_en`` itself has no arcs in them, because the chip holds
it at 1 in shift mode. In shift mode the access fields have ordinary port budgets, and
only the resets keep their bound.

Resets
------

Each domain has its own active-low reset pin, and either may fall at any time, also for
less than a cycle. The logic of a domain enters reset at the second edge of its clock
after the pin falls and leaves it at the fourth edge after the pin rises, so both clocks
must run while their reset is applied. A reset of ``clk`` alone discards every region in
flight and clears ``CONTROL``, and the rate tables keep their contents. A reset of
``reg_clk`` alone leaves the streams untouched. :doc:`interface` gives the full
behaviour.

At power-up the chip should follow this sequence:

#. Start both clocks, and take ``rst_n`` and ``reg_rst_n`` low, in either order.
#. Release both pins. ``reg_ack`` stays low until the ``clk`` domain has left reset.
#. Load both rate tables, low half before high half for every entry, while
   ``CONTROL.ENABLE`` is still 0. The tables have no reset.
#. Write ``CONTROL.ENABLE`` to 1. The block then takes headers on the residual stream.

``test_mode`` must be 0 in operation. With ``test_mode`` at 1 the reset synchronizers are
bypassed and the reset pins act directly, which only a tester should use.

Scan
----

The block has eight chains, stitched after placement by location within each clock
branch. Shift needs ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` and ``reg_rst_n``
held at 1, with both clocks from the tester at up to 200 MHz. Every scan flip-flop has only an inverted output, so a chain's
output is the input delayed by its length and inverted once for each flip-flop. The
clearing stages of the two reset synchronizers have no scan twin and sit inside chains
behind a scan multiplexer, never at a chain's end.

Grade 1000 (1.0 GHz):

.. include:: integration/1000/scan.rst

Grade 1100 (1.1 GHz):

.. include:: integration/1100/scan.rst

``make scan-flush`` shifts a pattern through every chain of the final netlist in
Verilator and checks length and polarity.

Orientation
-----------

Each instance must keep its layers' directions. Rotated by 90 degrees, the M4 pins would
lie on horizontal edges and the M8 and M9 straps would cross the chip grid, so only R0,
MX, MY and R180 are possible. The table gives, for each, where the origin must fall for
the signal pins to lie on the kit's tracks and where the first ``VSS`` straps then lie.

.. include:: integration/1000/orientations.rst

The origins are the same for grade 1100 (``integration/1100/orientations.rst``).

The last column must equal the offset of the chip's own ``VSS`` straps on the 0.048 um
track grid. It differs by 8 nm between R0 and the mirrored orientations, so one chip grid
can serve instances of one orientation only, unless pins are allowed off their tracks.
All four instances should therefore be placed in the same orientation, R0 as planned,
with the entropy coder in each notch at the northeast.

Throughput and latency
----------------------

An instance takes one region every 512 cycles of ``clk``, leaving out stalled cycles, as
the testbench's sustained workload measured at two lanes (run r05, and again in the
bench check of the release runs). 8K60 video has 7.78 million 16x16 regions of luma a
second (7680 x 4320 x 60 / 256).

.. list-table::
   :header-rows: 1

   * - Grade
     - Regions a second, one instance
     - Four instances
     - Room over 8K60
     - Latency, last residual to first level
   * - 1000 (1.0 GHz)
     - 1.95 million
     - 7.81 million
     - 0.5%
     - 670 cycles, 670 ns
   * - 1100 (1.1 GHz)
     - 2.15 million
     - 8.59 million
     - 10.5%
     - 670 cycles, 609 ns

At grade 1000 the four instances cover 8K60 only while ``lvl_ready`` stays high; grade
1100 leaves about a tenth of the time for the entropy coder's backpressure. The level
stream of a region starts at most 670 cycles (652 for a region that enters an idle
engine) after its last residual sample with ``lvl_ready`` high, against a limit of 720
cycles. The testbench's ``latency`` run measured the 670 (run r05, and again in the
release runs). Each refused level beat stalls the whole engine
for one cycle, so the backpressure adds to both figures cycle for cycle.

Four-lane derivative
--------------------

``staurolite_tq4`` is a second hard macro behind the same pins: the same RTL built with
four transform lanes, at 1.0 GHz only. It takes one region every 256 cycles, so two
instances do the work of four of the block. Its views are in ``views/staurolite_tq4/1000``
and carry the level's name, so that a chip library cannot mix the two blocks up: LEF
macro, Liberty library and cell, GDS top cell, netlist module and SPEF design are all
``staurolite_tq4``. The files are named as the block's, with ``staurolite_tq4`` in place
of ``staurolite_tq``.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Use
     - Files in ``views/staurolite_tq4/1000``
     - Built into ``build/staurolite_tq4/1000/handoff``
   * - timing, functional mode
     - ``staurolite_tq4_ss.lib``, ``staurolite_tq4_ff.lib`` and their ``_min`` models,
       ``staurolite_tq4_func.sdc``
     -
   * - timing, scan shift
     - ``staurolite_tq4_shift_ss.lib``, ``staurolite_tq4_shift_ff.lib`` and their
       ``_min`` models, ``staurolite_tq4_shift.sdc``
     -
   * - place and route
     - ``staurolite_tq4.lef``
     - ``staurolite_tq4.gds``, ``staurolite_tq4.v``, ``staurolite_tq4.spef``
   * - test
     - ``staurolite_tq4_scan.txt``
     -

Every figure in this section comes from run r17: the clean-checkout build of
``e8931ab`` with its views, and the sign-off of each level (``runs/r17_rebuild/record.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Block, grade 1000
     - Block, grade 1100
     - Derivative
   * - box, notch at the northeast corner
     - 157.68 um, 63.18 um square
     - 157.68 um, 63.18 um square
     - 180.63 um, 72.36 um square
   * - inner corner of the notch
     - (94.50, 94.50)
     - (94.50, 94.50)
     - (108.27, 108.27)
   * - L core, bounding box
     - 19,528 um\ :sup:`2`, 24,863 um\ :sup:`2`
     - 19,528 um\ :sup:`2`, 24,863 um\ :sup:`2`
     - 25,849 um\ :sup:`2`, 32,627 um\ :sup:`2`
   * - ``clk``
     - 1.0 GHz
     - 1.1 GHz
     - 1.0 GHz
   * - cycles a region, latency with ``lvl_ready`` high
     - 512, 670
     - 512, 670
     - 256, at most 325 (313 for a region that enters an idle engine)
   * - regions a second, one instance
     - 1.95 million
     - 2.15 million
     - 3.91 million
   * - instances for 8K60 luma (7.78 million)
     - 4 (7.81 million)
     - 4 (8.59 million)
     - 2 (7.81 million)
   * - power on the sustained workload at TT
     - 77.1 mW
     - 82.9 mW
     - 86.1 mW
   * - power for a million regions a second
     - 39.5 mW
     - 38.6 mW
     - 22.0 mW
   * - bounding box for a million regions a second
     - 12,700 um\ :sup:`2`
     - 11,600 um\ :sup:`2`
     - 8,350 um\ :sup:`2`
   * - static drop of the block, VDD / VSS
     - 1.49% / 1.47%
     - 1.64% / 1.58%
     - 1.58% / 1.38%
   * - held by sign-off to, on either rail
     - 2.08%
     - 2.08%
     - 1.79%
   * - left to the chip grid of the 3%, at least
     - 0.92%
     - 0.92%
     - 1.21%

The pins keep their order, layers and edges (``flow/pins.tcl``): the residual stream in
the middle third of the west edge, the level stream from the inner corner of the notch
outwards, the register port at the southwest corner and scan on the north edge of the
west arm. Positions along an edge follow the larger box.

.. include:: integration/staurolite_tq4/1000/pins.rst

The SRAMs lie inside the outline and need nothing from the chip. Their places are given
for the chip's own power and routing plans (lower-left corner, from the block origin, in
run r17's final DEF).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Cell
     - Lower-left corner (um)
     - Orientation
   * - ``u_res_buf0``, ``u_res_buf1``
     - ``fakeregfile_64x64``
     - (12.96, 92.50), (12.96, 60.19)
     - FN, FN
   * - ``u_tp_buf0``, ``u_tp_buf1``
     - ``fakeregfile_64x64``
     - (51.62, 76.32), (66.46, 76.32)
     - FN, N
   * - ``u_cand0``, ``u_cand1``
     - ``fakeram_256x64``
     - (89.39, 110.45), (66.19, 110.45)
     - FN, FN
   * - ``u_rate0``, ``u_rate1``
     - ``fakeram7_128x64``
     - (161.75, 38.30), (161.75, 12.38)
     - N, N

The grid has the block's layers, widths and pitches, so the chip's M8 and M9 straps meet
the derivative's at the same offsets from its origin, the second M8 pairs included, and
the chip's M8 straps stay 3.8 um clear of those pairs as on the block. The larger box
only adds straps. Sign-off holds the derivative's own drop on either rail to 1.79% (a goal
on ``ir_drop_pct`` in ``signoff/staurolite_tq4.toml``), so the chip grid keeps at least
1.21% of the 3%.

.. include:: integration/staurolite_tq4/1000/grid.rst

The clocks, the register clock's and scan's rules and the port budgets are the block's.
The derivative's tree is deeper, so its ``clk`` insertion is larger, and the chip
balances its own registers against the figures below.

.. include:: integration/staurolite_tq4/1000/clocks.rst

.. include:: integration/staurolite_tq4/1000/ports.rst

.. include:: integration/staurolite_tq4/1000/scan.rst

The placement grid of each orientation is that of the derivative's own box, so it can
differ from the block's where an orientation mirrors the box.

.. include:: integration/staurolite_tq4/1000/orientations.rst
