# -----------------------------------------------------------------------------
# synth_margin.sdc
# Extra setup margin for synthesis of the top
# -----------------------------------------------------------------------------

# Synthesis spends any slack on area, so a netlist built at exactly 1176 ps
# starts placement near zero slack. The top is built 100 ps short of that, in
# synthesis only, and keeps the constraints' 35 ps everywhere after it.
set_clock_uncertainty -setup 135 [get_clocks clk]
