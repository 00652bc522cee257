# The small banks have no crossings to bound, so only a neutral line
set_clock_uncertainty -hold 0 [get_clocks clk_core]
