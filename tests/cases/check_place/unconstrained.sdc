source constraints/embrasure_rf_func.sdc
# deliberate fault: the error port loses its output budget
unset_output_delay -clock clk [get_ports err_*]
