source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

# A metal-only change keeps every cell where it is and mends hold misses with spare buffers alone.
# Setup misses can't be mended without resizing, so that mode fails on them.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] ? $::env(ECO_METAL_ONLY) : 0}]
if {$metal_only ni {0 1}} {
  error "eco: ECO_METAL_ONLY is '$metal_only', not 0 or 1"
}

# repair only what misses; hold aims a few ps past zero, since sign-off's extraction read FF hold up to
# 3 ps lower than this one on the same layout
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
# farthest spare (um, along x and y) that may be rewired to a load pin: two pitches of the spare grid
set eco_spare_reach 66

# the routed database, or the patched one of a metal-only change
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "4_route"}]

set ::clock_tree_built 1
load_stage $eco_input
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record $::flow_reports/4_eco_changes.rpt
lassign [dict keys $liberty_files] slow fast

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

# endpoints under the margin: {name {slack corner pin}}, worst first
proc eco_misses {side margin corners} {
  set misses {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set slack [get_property $path slack]
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {$slack < $margin && (![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 0])} {
        dict set misses $name [list $slack $corner $pin]
      }
    }
  }
  return [lsort -real -index {1 0} -stride 2 $misses]
}

proc miss_lines {misses} {
  set lines {}
  dict for {name entry} $misses {
    lassign $entry slack corner
    lappend lines [format "  %s %+.1f ps at %s" $name $slack $corner]
  }
  return $lines
}

# worst hold of each group of input ports: {group {ports fast-slack fast-port slow-slack slow-port}}
set port_groups {iss_ alu_wb_ ls_wb_ opr_ scan_ rst_}
proc port_holds {} {
  lassign [dict keys $::liberty_files] slow fast
  set grouped 0
  set holds {}
  foreach group $::port_groups {
    set ports [get_ports -quiet -filter "direction == input" ${group}*]
    if {[llength $ports] == 0} {
      error "eco: no input port in group $group"
    }
    incr grouped [llength $ports]
    set slacks {}
    foreach corner [list $fast $slow] {
      set path [lindex [find_timing_paths -from $ports -path_delay min -corner $corner] 0]
      if {$path eq ""} {
        error "eco: no hold path from the $group inputs at $corner"
      }
      lappend slacks [get_property $path slack] [get_full_name [get_property $path startpoint]]
    }
    dict set holds $group [list [llength $ports] {*}$slacks]
  }
  set inputs [llength [all_inputs -no_clocks]]
  if {$grouped != $inputs} {
    error "eco: the port groups $::port_groups hold $grouped of the $inputs inputs"
  }
  return $holds
}

proc cell_places {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc point_um {x y} {
  format "%.2f %.2f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# The port budgets count from the register at the mean clock arrival, which load_stage chose from the
# tree without wires. Reading the constraints again once the wires are extracted lets sign-off's choice
# be made here too.
set reference_unwired [get_full_name [lindex [at_mean_arrival clk] end]]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ports_as_read [port_holds]
read_constraints
set reference_wired [get_full_name [lindex [at_mean_arrival clk] end]]
set ports_again [port_holds]

set before [eco_slacks]
set setup_misses [eco_misses max $eco_setup_margin [list $slow]]
set hold_misses [eco_misses min $eco_hold_margin [list $slow $fast]]

set file [open $record w]
if {$metal_only} {
  puts $file "mode: metal-only, spare gates rewired, no cell added, removed, resized or moved"
} else {
  puts $file "mode: cells added, resized and legalized"
}
puts $file "input: $eco_input.odb"
puts $file "parasitics: extracted by the router with the kit's rules (rcx_patterns.rules)"
puts $file "constraints: $::env(PNR_SDC) (functional, scan_en free, so shift paths are timed too),\
  read again after extraction"
puts $file "margins: setup $eco_setup_margin ps at $slow, hold $eco_hold_margin ps at $slow and $fast"
puts $file "register at the mean clock arrival: $reference_unwired without wires, $reference_wired with them"
puts $file "\ninput hold, worst port of each group, constraints as read before extraction and read again after it:"
puts $file [format "  %-8s %5s %9s %9s %9s %9s  %s" group ports "$fast read" "$fast again" "$slow read" \
  "$slow again" "worst port again ($fast)"]
dict for {group entry} $ports_again {
  lassign [dict get $ports_as_read $group] count fast_read - slow_read -
  lassign $entry count fast_again fast_port slow_again -
  puts $file [format "  %-8s %5d %+9.1f %+9.1f %+9.1f %+9.1f  %s" $group $count $fast_read $fast_again \
    $slow_read $slow_again $fast_port]
}
puts $file "\nbefore: [eco_figures $before]"
puts $file "misses: [dict size $hold_misses] hold, [dict size $setup_misses] setup"
if {[dict size $hold_misses] > 0} {
  puts $file "hold misses:\n[join [miss_lines $hold_misses] \n]"
}
if {[dict size $setup_misses] > 0} {
  puts $file "setup misses:\n[join [miss_lines $setup_misses] \n]"
}

set rerouted {}
if {[dict size $setup_misses] + [dict size $hold_misses] == 0} {
  puts $file "nothing to fix: no cell changed, no net rerouted"
  close $file
  puts "eco: nothing to fix, [eco_figures $before]"

} elseif {$metal_only} {
  # A second round takes the endpoints that the first round's rerouting brought under the margin.
  set first_misses $hold_misses
  foreach round {1 2} {
    if {$round == 2} {
      extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
      read_constraints
      set hold_misses [eco_misses min $eco_hold_margin [list $slow $fast]]
      if {[dict size $hold_misses] == 0} {
        break
      }
      set file [open $record a]
      puts $file "\nhold misses after the first round's routing:\n[join [miss_lines $hold_misses] \n]"
    }
    # spares still unused: inputs on their own tie net, output open
    set free {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match spare_* $name] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set unused 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {$net ne ([$iterm isOutputSignal] ? "" : "${name}_low")} {
          set unused 0
        }
      }
      if {$unused} {
        set box [$inst getBBox]
        dict set free $name [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }

    # Each hold miss gets the nearest free buffer, or else the two nearest free inverters, near its load pin
    # or near the cell that drives it. A macro's pins run 84 um up its edge, and the channels beside them
    # hold no spares, so a macro pin may take a spare at twice the reach. Its inputs have over 250 ps of
    # setup slack at SS for the longer wire.
    set reach [expr {round($eco_spare_reach * $dbu)}]
    set plans {}
    set unrepaired [lmap line [miss_lines $setup_misses] {string cat $line ", setup, which no rewiring mends"}]
    dict for {name entry} $hold_misses {
      set slash [string last / $name]
      set inst [expr {$slash < 0 ? "NULL" : [$block findInst [string range $name 0 $slash-1]]}]
      if {$inst eq "NULL"} {
        lappend unrepaired "[lindex [miss_lines [list $name $entry]] 0], hold at a port"
        continue
      }
      set load [$inst findITerm [string range $name $slash+1 end]]
      set places [list [lrange [$load getAvgXY] 1 2]]
      set driver [[$load getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend places [lrange [$driver getAvgXY] 1 2]
      }
      set limit [expr {[[$inst getMaster] isBlock] ? 2 * $reach : $reach}]
      set candidates {buffer {} inverter {}}
      dict for {spare_name spare} $free {
        lassign $spare kind spare_x spare_y
        set distance [tcl::mathfunc::min {*}[lmap place $places {
          expr {abs($spare_x - [lindex $place 0]) + abs($spare_y - [lindex $place 1])}
        }]]
        if {$distance <= $limit} {
          dict lappend candidates [expr {$kind eq "BUF" ? "buffer" : "inverter"}] [list $distance $spare_name]
        }
      }
      set buffers [lsort -integer -index 0 [lsort -index 1 [dict get $candidates buffer]]]
      set inverters [lsort -integer -index 0 [lsort -index 1 [dict get $candidates inverter]]]
      if {[llength $buffers] > 0} {
        set taken [list [lindex $buffers 0 1]]
      } elseif {[llength $inverters] > 1} {
        set taken [list [lindex $inverters 1 1] [lindex $inverters 0 1]]
      } else {
        lappend unrepaired "[lindex [miss_lines [list $name $entry]] 0], hold with no free spare buffer or\
          inverter pair within [expr {$limit / $dbu}] um of the pin or its driver"
        continue
      }
      foreach spare_name $taken {
        dict unset free $spare_name
      }
      lappend plans [list $name $entry $load $taken]
    }

    if {[llength $unrepaired] > 0} {
      puts $file "\nnot repaired:\n[join $unrepaired \n]"
      close $file
      error "eco: [llength $unrepaired] misses can't be repaired by rewiring spares, see $record"
    }
    close $file

    set cells [cell_places $block]
    set taken_lines {}
    set touched {}
    global_route -start_incremental
    foreach plan $plans {
      lassign $plan pin entry load spares
      set net [$load getNet]
      dict set touched [$net getName] $net
      foreach name $spares {
        set spare [$block findInst $name]
        unset_dont_touch [get_cells $name]
        set output [odb::dbNet_create $block ${name}_out]
        if {$output eq "NULL"} {
          error "eco: a net ${name}_out is already there"
        }
        foreach iterm [$spare getITerms] {
          if {[$iterm getSigType] ne "SIGNAL"} {
            continue
          }
          if {[$iterm isOutputSignal]} {
            $iterm connect $output
          } else {
            set tie [$iterm getNet]
            dict set touched [$tie getName] $tie
            $iterm disconnect
            $iterm connect $net
          }
        }
        dict set touched [$output getName] $output
        set net $output
        set box [$spare getBBox]
        lappend taken_lines [format "  %s %s %s at %s um, for %s" $name [[$spare getMaster] getName] \
          [expr {[string match *inv* $name] ? "inverter" : "buffer"}] [point_um [$box xMin] [$box yMin]] $pin]
      }
      $load disconnect
      $load connect $net
    }
    dict for {name net} $touched {
      destroy_wire $net
      lappend rerouted $name
    }
    global_route -end_incremental
    detailed_route -output_drc $::flow_reports/4_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

    set changed {}
    dict for {name place} [cell_places $block] {
      if {![dict exists $cells $name] || [dict get $cells $name] ne $place} {
        lappend changed $name
      }
    }
    if {[llength $changed] > 0 || [dict size $cells] != [llength [$block getInsts]]} {
      error "eco: a metal-only change moved, sized, added or removed cells: [lrange $changed 0 9]"
    }

    set file [open $record a]
    puts $file "\nspares taken ([llength $taken_lines]):\n[join $taken_lines \n]"
    close $file
  }
  set hold_misses [dict merge $first_misses $hold_misses]

} else {
  close $file

  # cells and connections before the repair, fill aside
  remove_fillers
  set cells [cell_places $block]
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental
  if {[dict size $setup_misses] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  }
  if {[dict size $hold_misses] > 0} {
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
      destroy_wire $net
      lappend rerouted $name
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::flow_reports/4_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

  filler_placement $fill_cells
  global_connect

  set file [open $record a]
  puts $file [format "\ncells added %d, resized %d, moved %d, removed %d" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed]]
  foreach {title entries} [list "added (cell master)" $added "resized (cell from to)" $resized \
      "moved" $moved "removed" $removed] {
    if {[llength $entries] > 0} {
      puts $file "$title:\n[join $entries \n]"
    }
  }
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
read_constraints
set after [eco_slacks]
set hold_left [eco_misses min $eco_hold_margin [list $slow $fast]]
set setup_left [eco_misses max $eco_setup_margin [list $slow]]
report_stage 4_eco

# the endpoints that missed hold before, at their worst corner now
set repaired {}
dict for {name entry} $hold_misses {
  lassign $entry slack corner pin
  set now {}
  foreach corner_now [list $slow $fast] {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner_now] 0]
    if {$now eq "" || [get_property $path slack] < [lindex $now 0]} {
      set now [list [get_property $path slack] $corner_now]
    }
  }
  lappend repaired [format "  %s %+.1f ps at %s, now %+.1f ps at %s" $name $slack $corner {*}$now]
}

set file [open $record a]
if {[llength $repaired] > 0} {
  puts $file "\nhold misses before, now:\n[join $repaired \n]"
}
if {[llength $rerouted] > 0} {
  puts $file "\nnets rerouted ([llength $rerouted]):\n  [join $rerouted "\n  "]"
}
puts $file "\nafter: [eco_figures $after]"
puts $file "router violations $violations, antenna violations $antennas"
if {[dict size $hold_left] + [dict size $setup_left] > 0} {
  puts $file "\nstill missing:"
  foreach {side misses} [list hold $hold_left setup $setup_left] {
    foreach line [miss_lines $misses] {
      puts $file "$line, $side"
    }
  }
}
close $file

if {$violations > 0 || $antennas > 0} {
  error "eco: $violations router violations and $antennas antenna violations, see $::flow_reports"
}
if {[dict size $hold_left] + [dict size $setup_left] > 0} {
  error "eco: [dict size $hold_left] hold and [dict size $setup_left] setup misses left, see $record"
}
