source constraints/embrasure_rf_func.sdc
# deliberate fault: a port that the design does not have
set_input_delay -clock clk -max 530 [get_ports iss_priority]
