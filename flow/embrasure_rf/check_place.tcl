source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/embrasure_rf/setup.tcl

read_libraries
read_db $::flow_results/2_place.odb
read_constraints_strictly $::env(PNR_SDC)
set_dont_use $::dont_use_cells

check_constraints_complete
check_macros_legal
check_supplies_connected
check_placement -verbose
puts "placed design checks pass"
