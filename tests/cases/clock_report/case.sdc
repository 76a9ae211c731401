create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {d scan_en}]
set_output_delay -clock clk 0 [get_ports q]
