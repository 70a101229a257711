Run r10: first trial of the 1.1 GHz grade
=========================================

Commit ``fad0679`` (flow of the speed grades, SLVT swap margin 0 ps),
grade 1100, stopped during detailed routing once global routing had been judged.

Paths of the 1.0 database at 909 ps
-----------------------------------

Before the trial, the final database of run r09 was timed at SS with the clk period set
to 909 ps (an OpenROAD session with the release's SPEF and ``constraints/func.sdc``).
Setup missed on 198 endpoints, all within the datapath:

.. code-block:: text

   wns max -59.13
   tns max -5389.61
   failing endpoints: 198 (quantizer lanes 135, secondary transform 55, estimator 5, quantizer control 3)

The worst path runs from ``quantize_rows_q2`` to ``reconstruct_rows_q3`` in quantizer
lane 1, through 20 LVT cells of drive 1 and 2. ``flow/vt_swap.tcl`` was then applied in
the same session. It took the worst path to each failing endpoint to SLVT and closed
setup at SS with 2.4% of the cells in SLVT:

.. code-block:: text

   vt_swap: pass 1, 198 endpoints below 0 ps, 1268 cells to SLVT
   vt_swap: pass 2, 6 endpoints below 0 ps, 14 cells to SLVT
   vt_swap: 1282 cells swapped; SLVT 1319 of 53991 cells (2.4%)
   wns max 0.00

So the grade needs no RTL change, and SLVT on the paths that need it is the main lever.
Hold at FF was not timed in that session.

Trial
-----

Synthesis at 909 ps gave the same netlist as at 1,000 ps, byte for byte (54,769 cells).
The ABC script maps for delay, and its delay target changes nothing here. The flow then
ran with the SLVT step at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps, SS)
     - TNS (ps)
     - Cells to SLVT
     - SLVT share
   * - placement (ideal clocks)
     - +1.4
     - 0
     - 33
     - 0.1%
   * - clock tree
     - +3.7
     - 0
     - 417
     - 0.9%
   * - global route, after repair
     - -5.3
     - -9.3
     - 299
     - 1.4%

Global routing had no overflow (M2 42.5%, M3 40.5%, M4 20.3%), and hold at FF was
+10.0 ps after repair. The misses at global route were four quantizer reconstruction
endpoints of lane 0. In run r09 setup came out about 30 ps better at sign-off than at
global route, so the trial was judged good enough for detailed routing. It was stopped
there, because the power-grid change below had to be built into both grades anyway.

What followed
-------------

The SLVT margin of the 1.1 GHz grade went up to 10 ps, so that repair at global route
starts with some headroom. A second M8 pair halfway between the chip-grid pairs went
into the grid for both grades: on the r09 routed database at equal power, an own
estimate of the static drop fell from 14.55 to 10.45 mV on VDD and from 12.53 to
10.32 mV on VSS. It uses no signal track. Both grades were then rebuilt from synthesis
(run r11).
