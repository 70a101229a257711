# Speed grade 1100: clk at 1.1 GHz (909 ps), beside the 1.0 GHz grade. Same RTL,
# outline, macro and pin placement; the port budgets stay in ps as specified.
# The Makefile reads clk_period_ps from this file and exports it as CLK_PERIOD_PS,
# which constraints/func.sdc and synthesis take.
set clk_period_ps 909

# Threshold-voltage swap (flow/vt_swap.tcl) after placement, before the tree's and the
# global route's timing repair, and in the functional ECO rounds: the worst path to each
# endpoint with setup slack below the margin in ps takes SLVT cells, while SLVT stays
# under the share (the specification allows 32% of cells).
# A 10 ps margin: with 0, trial r10 still read -5.3 ps after repair at global route.
set vt_swap_margin_ps 10
set vt_swap_share 0.30
