# Speed grade 1000: clk at 1.0 GHz, the default grade and that of release 1.0.
# The Makefile reads clk_period_ps from this file and exports it as CLK_PERIOD_PS,
# which constraints/func.sdc and synthesis take.
set clk_period_ps 1000

# Threshold-voltage swap (flow/vt_swap.tcl) after placement, before the tree's and the
# global route's timing repair, and in the functional ECO rounds: the worst path to each
# endpoint with setup slack below the margin in ps takes SLVT cells, while SLVT stays
# under the share (the specification allows 32% of cells).
set vt_swap_margin_ps 0
set vt_swap_share 0.30
