# the functional constraints with 100 ps more setup uncertainty, so that paths outside the one listed class fail
source constraints/embrasure_rf_func.sdc
set_clock_uncertainty -setup 135 [get_clocks clk]
