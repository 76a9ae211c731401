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

# the incremental route stores no congestion markers, so its report would hold those of the first route
set report $::flow_reports/4_congestion_repair.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 100
estimate_parasitics -global_routing
save_stage 4_groute
report_stage 4_groute

set edges 0
set over 0
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  set edges [regexp -all {violation type} $text]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage > $capacity} {
      incr over
    }
  }
}
puts "global route: $over gcell edges over their adjusted capacity, [expr {$edges - $over}] at it"
