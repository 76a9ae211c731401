# clock insertion delay and skew of a stage (CLOCK_STAGE) or a netlist (CLOCK_NETLIST) at each corner,
# over registers, clock gates and macros; exits 1 where the registers or macros break the limits, which
# are a share of the clock period
source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

set ::clock_tree_built 1
if {[info exists ::env(CLOCK_NETLIST)]} {
  read_libraries
  read_verilog $::env(CLOCK_NETLIST)
  link_design $block
  read_constraints
  set_parasitic_model
  set stage [file rootname [file tail $::env(CLOCK_NETLIST)]]
} else {
  set stage $::env(CLOCK_STAGE)
  load_stage $stage
  if {[regexp {route|final} $stage]} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}
set_propagated_clock [all_clocks]

# limits from the period of the one clock
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "clock report: [llength $clocks] clocks in the constraints, one expected"
}
set period [get_property [lindex $clocks 0] period]
set limit [expr {$clock_limit_share * $period}]

# late rising arrival at a clock pin, from report_arrival's "(clk ^) r early:late"
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return $late
  }
  return ""
}

set sinks {registers {} gates {} macros {}}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {$cell eq $macro_master} {
    dict lappend sinks macros $pin
  } elseif {[string match $clock_gate_pattern $cell]} {
    dict lappend sinks gates $pin
  } else {
    dict lappend sinks registers $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $clock_gate_pattern"] -filter "name == CLK"] {
  if {$pin ni [dict get $sinks gates]} {
    dict lappend sinks gates $pin
  }
}

set file $::flow_reports/${stage}_clock.rpt
set report [open $file w]
set failures {}
proc line {text} {
  puts $::report $text
  puts $text
}
line [format "limits: registers' spread and macros' offset %.1f ps, %g%% of the %g ps period" $limit [expr {100.0 * $clock_limit_share}] $period]
line [format "%-6s %-10s %6s %9s %9s %9s %9s" corner sinks count min_ps mean_ps max_ps spread_ps]
foreach corner [dict keys $liberty_files] {
  set means {}
  foreach class {registers gates macros} {
    set times {}
    foreach pin [dict get $sinks $class] {
      set time [late_arrival $pin $corner]
      if {$time eq ""} {
        lappend failures "$corner: [get_full_name $pin] has no clock arrival"
        continue
      }
      lappend times $time
    }
    if {[llength $times] == 0} {
      lappend failures "$corner: no $class on the clock"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $class $mean
    line [format "%-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $corner $class [llength $times] $low $mean $high [expr {$high - $low}]]
    if {$class eq "registers" && $high - $low > $limit} {
      lappend failures [format "%s: registers spread over %.1f ps (limit %.1f)" $corner [expr {$high - $low}] $limit]
    }
    if {$class eq "registers" && $low <= 0.0} {
      lappend failures "$corner: registers on the clock port itself, with no tree"
    }
  }
  if {[dict exists $means macros] && [dict exists $means registers]} {
    set offset [expr {[dict get $means macros] - [dict get $means registers]}]
    line [format "%-6s macros clocked %.1f ps after the registers' mean" $corner $offset]
    if {abs($offset) > $limit} {
      lappend failures [format "%s: macros %.1f ps off the registers' mean (limit %.1f)" $corner $offset $limit]
    }
  }
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -scenes $corner -digits 1}
    line [string trim $text]
  }
}
foreach failure $failures {
  line "FAIL $failure"
}
line [expr {[llength $failures] ? "FAIL: [llength $failures] clock limits broken" : "PASS: clock limits met"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
