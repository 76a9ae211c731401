source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

set ::clock_tree_built 1
load_stage 4_eco

# database, DEF and netlist first, since extraction drops the router's patches
save_stage 5_final
write_def $::flow_results/final.def
write_verilog $::flow_results/final.v

# routed checks
check_placement -verbose
detailed_route -check_only -output_drc $::flow_reports/5_final_drc.rpt
check_antennas -report_file $::flow_reports/5_final_antenna.rpt

# timing on extracted wires, both corners. The port budgets count from the register at the mean clock
# arrival, which the constraints choose when they are read, so they are read again on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
report_stage 5_final
tee -quiet -append -file $::flow_reports/5_final.rpt "report_clock_skew -setup"
tee -quiet -append -file $::flow_reports/5_final.rpt "report_clock_skew -hold"
