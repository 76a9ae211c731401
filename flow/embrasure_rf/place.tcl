source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl
source flow/embrasure_rf/scan.tcl
source flow/embrasure_rf/spares.tcl
source flow/embrasure_rf/gates.tcl

load_stage 1_floorplan
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# first placement by wire length, for the pins and the chains
global_placement -skip_io -density $place_density
source flow/embrasure_rf/pins.tcl
add_spare_flops clk scan_en
stitch_scan_chains $scan_chains BUFx2_ASAP7_75t_L

# timing-driven placement with ideal clocks
global_placement -timing_driven -routability_driven -density $place_density

# register clock gates apart and FIRM while the cells spread again, then at their registers' new middles
set register_gates [place_register_clock_gates $clock_gate_pattern $register_gate_master $clock_gate_apart_x \
  $clock_gate_apart_y $clock_gate_reach]
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach gate $register_gates {
  $gate setPlacementStatus PLACED
}
place_register_clock_gates $clock_gate_pattern $register_gate_master $clock_gate_apart_x $clock_gate_apart_y \
  $clock_gate_reach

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
