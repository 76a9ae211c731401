# constraints of the hand-off views: the functional mode, with the port driver and load only while
# the views stage measures the clock arrival. The timing model writer counts a port's driving cell
# into every arc of that port, the clock port's too, so a driver in the model or in the written
# constraints would be added again to what the top's own cells drive. The lines below repeat those
# of the functional constraints.

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file macros have only a typical view, so they get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# functional mode
set_case_analysis 0 [get_ports scan_en]

# Sign-off measures the clock arrival with this driver on clk, whose delay and slew reach every
# register, so the views stage sets port_environment while it measures and drops these lines from
# the constraints that it writes.
if {$port_environment} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# Port budgets count from the clock arrival at the register nearest the mean arrival, the late one
# for maximum delays and the early one for minimum delays, as the open timer reads a reference pin.
# The views stage measures both at its corner and sets clock_arrival to them before it reads this
# file, so that the constraints it writes for the top hold plain numbers.
lassign $clock_arrival early late

# clock and reset
set_input_delay -clock clk -max [expr {530 + $late}] [get_ports rst_n]
set_input_delay -clock clk -min $early [get_ports rst_n]

# issue port
set issue_inputs [get_ports -filter "direction == input" iss_*]
set_input_delay -clock clk -max [expr {530 + $late}] $issue_inputs
set_input_delay -clock clk -min $early $issue_inputs
set_output_delay -clock clk -max [expr {470 - $late}] [get_ports iss_ready]
set_output_delay -clock clk -min [expr {-$early}] [get_ports iss_ready]

# load/store write-back port
set load_store_inputs [get_ports -filter "direction == input" ls_wb_*]
set_input_delay -clock clk -max [expr {610 + $late}] $load_store_inputs
set_input_delay -clock clk -min $early $load_store_inputs
set_output_delay -clock clk -max [expr {470 - $late}] [get_ports ls_wb_ready]
set_output_delay -clock clk -min [expr {-$early}] [get_ports ls_wb_ready]

# ALU write-back port
set alu_inputs [get_ports -filter "direction == input" alu_wb_*]
set_input_delay -clock clk -max [expr {590 + $late}] $alu_inputs
set_input_delay -clock clk -min $early $alu_inputs
set_output_delay -clock clk -max [expr {470 - $late}] [get_ports alu_wb_ready]
set_output_delay -clock clk -min [expr {-$early}] [get_ports alu_wb_ready]

# operand port
set operand_outputs [get_ports -filter "direction == output" opr_*]
set_output_delay -clock clk -max [expr {470 - $late}] $operand_outputs
set_output_delay -clock clk -min [expr {-$early}] $operand_outputs
set_input_delay -clock clk -max [expr {530 + $late}] [get_ports opr_ready]
set_input_delay -clock clk -min $early [get_ports opr_ready]

# errors
set_output_delay -clock clk -max [expr {470 - $late}] [get_ports err_*]
set_output_delay -clock clk -min [expr {-$early}] [get_ports err_*]

# test
set_input_delay -clock clk -max [expr {530 + $late}] [get_ports {scan_en scan_in*}]
set_input_delay -clock clk -min $early [get_ports {scan_en scan_in*}]
set_output_delay -clock clk -max [expr {470 - $late}] [get_ports scan_out*]
set_output_delay -clock clk -min [expr {-$early}] [get_ports scan_out*]
