source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

set ::clock_tree_built 1
load_stage 4_groute
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the guides of the repaired placement, routed again as the global route stage left them
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $::flow_reports/4_congestion_route.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 100

# Detailed routing starts only from a global route within the adjusted capacity. The report also lists
# edges used up to their capacity, which are not over it.
set over 0
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  set edges [regexp -all {violation type} $text]
  set counted 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr counted
    if {$usage > $capacity} {
      incr over
    }
  }
  if {$counted != $edges} {
    error "route: read $counted capacities for $edges congested edges in $report"
  }
}
if {$over > 0} {
  error "route: $over gcell edges over their adjusted capacity, see $report"
}
puts "route: no gcell edge over its adjusted capacity"

# the kit has no diode cell, so metal bridges only
repair_antennas -jumper_only -ratio_margin 10
check_placement -verbose

detailed_route -output_drc $::flow_reports/4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# rows filled end to end, supplies of the new cells joined
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 4_route

# timing on extracted wires, with the constraints read again on them as in the later stages
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
report_stage 4_route
