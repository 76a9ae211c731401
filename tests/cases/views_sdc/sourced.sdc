create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 530 [get_ports rst_n]
