# the block's scripts run from the repository root
set ::flow_results [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set ::flow_reports $::flow_results/reports
file mkdir $::flow_reports

proc read_libraries {} {
  define_corners {*}[dict keys $::liberty_files]
  dict for {corner files} $::liberty_files {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  foreach file $::lef_files {
    read_lef $file
  }
}

proc set_parasitic_model {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance capacitance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc read_constraints {} {
  read_sdc $::env(PNR_SDC)
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
}

proc load_stage {name} {
  read_libraries
  read_db $::flow_results/$name.odb
  read_constraints
  set_parasitic_model
}

proc save_stage {name} {
  write_db $::flow_results/$name.odb
  write_def $::flow_results/$name.def
}

# setup timing at the slow corner, hold at the fast one, area and placement figures
proc report_stage {name} {
  set file $::flow_reports/$name.rpt
  lassign [dict keys $::liberty_files] slow fast
  tee -quiet -file $file "report_checks -path_delay max -corner $slow -group_path_count 5 -fields {slew cap fanout}"
  tee -quiet -append -file $file "report_checks -path_delay min -corner $fast -group_path_count 3"
  foreach command {{report_worst_slack -max -digits 1} {report_tns -digits 1} {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1} report_design_area report_cell_usage} {
    tee -quiet -append -file $file $command
  }

  # in the log, in the form of sign-off's slack items (ps, both modes' paths, since scan_en is free here)
  foreach {check corner} [list setup $slow hold $slow hold $fast] {
    set path [lindex [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -corner $corner] 0]
    puts [format "%s: %s/%s %+.1f ps" $name $check $corner [get_property $path slack]]
  }
}

# Input ports' nets and the buffers on them are held while hold is repaired. A delay ahead of a port's
# buffer pads every branch of the port, the long ones to the issue unit's ready register too, so it has
# to go behind the buffer, on the loads that need it.
proc hold_input_ports {hold} {
  set nets [get_nets -of_objects [all_inputs -no_clocks]]
  set cells [get_cells -of_objects [get_pins -of_objects $nets -filter "direction == input"]]
  if {$hold} {
    set_dont_touch $nets
    set_dont_touch $cells
  } else {
    unset_dont_touch $nets
    unset_dont_touch $cells
  }
}
