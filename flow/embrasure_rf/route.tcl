source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

set ::clock_tree_built 1
load_stage 3_cts
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global route; the report lists every gcell edge over its adjusted capacity, and is written only if one is
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $::flow_reports/4_congestion.rpt
global_route -congestion_report_file $::flow_reports/4_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on the global routes: setup only where the wires broke it, hold always, with a wider margin
# because extraction after routing takes up to 10 ps more of it than these estimates
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
hold_input_ports 1
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
hold_input_ports 0
detailed_placement
global_route -end_incremental

# the incremental route stores no congestion markers, so its report would hold those of the first route.
# a full route of the repaired placement gives the guides and the congestion that detailed routing starts from
set report $::flow_reports/4_congestion_repair.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Detailed routing starts only from a global route within the adjusted capacity, but for a few edges over
# it by one or two tracks. The adjustments keep 15 to 30% of each layer's tracks back for the detailed router,
# so such an edge still has free tracks. Routes with up to seven edges over by one track, and one with six
# edges over by two tracks in the column of crossbar buffers beside the east macros (x 193 um, y 34 to 40 um),
# finished with no violation.
set route_overflow_edges 10
set route_overflow_tracks 2
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  set edges [regexp -all {violation type} $text]
  set counted 0
  set worst 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr counted
    set worst [expr {max($worst, $usage - $capacity)}]
  }
  if {$counted != $edges} {
    error "route: read $counted capacities for $edges congested edges in $report"
  }
  puts "route: $edges gcell edges over their adjusted capacity, by at most $worst tracks"
  if {$edges > $route_overflow_edges || $worst > $route_overflow_tracks} {
    error "route: $edges gcell edges over their adjusted capacity, by up to $worst tracks, see $report"
  }
}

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
