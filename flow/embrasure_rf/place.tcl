source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl
source flow/embrasure_rf/scan.tcl
source flow/embrasure_rf/spares.tcl

load_stage 1_floorplan
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# first placement by wire length, for the chains
global_placement -skip_io -density $place_density
add_spare_flops clk scan_en
stitch_scan_chains $scan_chains BUFx2_ASAP7_75t_L

# timing-driven placement with ideal clocks
global_placement -timing_driven -density $place_density
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
add_spare_gates
check_placement -verbose

# buffers from stitching and repair need their supplies
global_connect

estimate_parasitics -placement
save_stage 2_place
write_verilog $::flow_results/2_place.v
report_stage 2_place
