source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

set ::clock_tree_built 1
load_stage 4_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set record $::flow_reports/4_eco_changes.rpt

# setup at the slow corner, hold at both, on the extracted wires
proc eco_slacks {} {
  lassign [dict keys $::liberty_files] slow fast
  set slacks {}
  foreach {corner side} [list $slow max $slow min $fast min] {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner] 0]
    dict set slacks "$corner $side" [get_property $path slack]
  }
  return $slacks
}

proc eco_figures {slacks} {
  set words {}
  dict for {key slack} $slacks {
    lassign $key corner side
    lappend words [format "%s %s %+.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
  }
  return [join $words ", "]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [eco_slacks]
lassign [dict keys $liberty_files] slow fast

# repair only what misses; hold aims a few ps past zero, since sign-off's extraction read FF hold up to
# 3 ps lower than this one on the same layout
set eco_setup_margin 0
set eco_hold_margin 5
set setup_miss [expr {[dict get $before "$slow max"] < $eco_setup_margin}]
set hold_miss [expr {min([dict get $before "$slow min"], [dict get $before "$fast min"]) < $eco_hold_margin}]

set file [open $record w]
puts $file "parasitics: extracted by the router with the kit's rules (rcx_patterns.rules)"
puts $file "constraints: $::env(PNR_SDC) (functional, scan_en free, so shift paths are timed too)"
puts $file "margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps"
puts $file "before: [eco_figures $before]"

if {!$setup_miss && !$hold_miss} {
  puts $file "nothing to fix: no cell changed, no net rerouted"
  close $file
  puts "eco: nothing to fix, [eco_figures $before]"
} else {
  close $file

  # cells and connections before the repair, fill aside
  remove_fillers
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  }

  # legalize only new and resized cells: the others are locked in place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set added {}
  set resized {}
  set moved {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      lappend added "$name [[$inst getMaster] getName]"
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized "$name $master [[$inst getMaster] getName]"
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }

  # wires of every net whose pins changed or moved are routed again
  set shifted {}
  foreach entry [concat $resized $moved] {
    dict set shifted [lindex $entry 0] 1
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $shifted [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::flow_reports/4_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

  filler_placement $fill_cells
  global_connect

  set file [open $record a]
  puts $file [format "cells added %d, resized %d, moved %d, removed %d, nets rerouted %d" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
  close $file
}

# routed checks
check_placement -verbose
tee -quiet -variable messages "detailed_route -check_only -output_drc $::flow_reports/4_eco_drc.rpt"
if {![regexp {Number of violations = (\d+)} $messages -> violations]} {
  error "eco: the router's check gave no violation count"
}
set antennas [check_antennas -report_file $::flow_reports/4_eco_antenna.rpt]

save_stage 4_eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set after [eco_slacks]
report_stage 4_eco

set file [open $record a]
puts $file "after: [eco_figures $after]"
puts $file "router violations $violations, antenna violations $antennas"
if {[info exists added]} {
  foreach {title entries} [list "added (cell master)" $added "resized (cell from to)" $resized \
      "moved" $moved "removed" $removed "rerouted nets" $rerouted] {
    if {[llength $entries] > 0} {
      puts $file "\n$title:"
      puts $file [join $entries \n]
    }
  }
}
close $file

if {$violations > 0 || $antennas > 0} {
  error "eco: $violations router violations and $antennas antenna violations, see $::flow_reports"
}
