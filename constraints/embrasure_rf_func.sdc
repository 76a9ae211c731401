# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file macros have only a typical view, so they get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_en is low in functional operation. Holding it removes the shift paths and keeps the
# clock gates under their functional enables, which is what this mode times.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# clock and reset
set_input_delay {*}$outside -max 530 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# issue port
set issue_inputs [get_ports -filter "direction == input" iss_*]
set_input_delay {*}$outside -max 530 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 470 [get_ports iss_ready]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]

# load/store write-back port
set load_store_inputs [get_ports -filter "direction == input" ls_wb_*]
set_input_delay {*}$outside -max 610 $load_store_inputs
set_input_delay {*}$outside -min 0 $load_store_inputs
set_output_delay {*}$outside -max 470 [get_ports ls_wb_ready]
set_output_delay {*}$outside -min 0 [get_ports ls_wb_ready]

# ALU write-back port
set alu_inputs [get_ports -filter "direction == input" alu_wb_*]
set_input_delay {*}$outside -max 590 $alu_inputs
set_input_delay {*}$outside -min 0 $alu_inputs
set_output_delay {*}$outside -max 470 [get_ports alu_wb_ready]
set_output_delay {*}$outside -min 0 [get_ports alu_wb_ready]

# operand port
set operand_outputs [get_ports -filter "direction == output" opr_*]
set_output_delay {*}$outside -max 470 $operand_outputs
set_output_delay {*}$outside -min 0 $operand_outputs
set_input_delay {*}$outside -max 530 [get_ports opr_ready]
set_input_delay {*}$outside -min 0 [get_ports opr_ready]

# errors
set_output_delay {*}$outside -max 470 [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]

# test
set_input_delay {*}$outside -max 530 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
