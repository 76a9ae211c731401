source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

# a functional change on a routed layout: every start cell keeps its master and place, the patch's gates
# are spare cells or new cells, and only the nets whose pins change are routed again
set ::clock_tree_built 1
read_libraries
read_db $::env(START_DB)
read_constraints
set_parasitic_model
set_thread_count $route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_dir $::env(PATCH_DIR)
# spares: the gates are spare cells rewired, in metal only. new: the gates are new cells on free sites,
# fill gives way to them and every other cell keeps its place
set patch_cells [expr {[info exists ::env(PATCH_CELLS)] ? $::env(PATCH_CELLS) : "spares"}]
set record $::flow_reports/4_patch_changes.rpt

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# setup at the slow corner, hold at the fast one, on the extracted wires
proc patch_slacks {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  lassign [dict keys $::liberty_files] slow fast
  set words {}
  foreach {corner side name} [list $slow max "setup $slow" $fast min "hold $fast" $slow min "hold $slow"] {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner] 0]
    lappend words [format "%s %+.1f ps" $name [get_property $path slack]]
  }
  join $words ", "
}
set before [patch_slacks]

# ports of the patch: routed nets it reads, and routed nets whose loads it takes over
set port_net {}
set port_loads {}
set file [open $patch_dir/ports.txt]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line port direction target
  if {$direction eq "input"} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      error "patch: routed net $target of port $port not found"
    }
    dict set port_net $port $net
  } else {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      error "patch: routed net $target of port $port not found"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      error "patch: routed net $target of port $port has no loads"
    }
    dict set port_loads $port $loads
  }
}
close $file

# gates of the mapped patch: master, then pin and net pairs
set gates {}
set aliases {}
set file [open $patch_dir/mapped.v]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set aliases $left $right
  } elseif {[regexp {^(\S+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]+)\s*\)} $body] {
      dict set pins $pin $net
    }
    dict set gates $name [list $master $pins]
  } elseif {$statement ne "" && ![regexp {^(module|input|output|wire|endmodule)\M} $statement]} {
    error "patch: unparsed statement in mapped.v: [string range $statement 0 80]"
  }
}
if {[dict size $gates] == 0} {
  error "patch: no gates in $patch_dir/mapped.v"
}

# spares by function: any drive strength of an inverter or buffer serves
proc spare_kind {master} {
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  if {$kind in {INV BUF}} {
    return $kind
  }
  regexp {^([A-Za-z0-9]+)_ASAP7} $master -> kind
  return $kind
}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_tie $name]} {
    dict lappend free [spare_kind [[$inst getMaster] getName]] $inst
  }
}

# fixed ends: the driver of each routed net read, and each register driven
set fixed {}
dict for {port net} $port_net {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [inst_centre [$iterm getInst]]
    }
  }
  if {[llength $points] == 0} {
    error "patch: routed net [$net getName] has no driver"
  }
  dict set fixed $port [lindex $points 0]
}
dict for {port loads} $port_loads {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x / [llength $loads]}]
    set sum_y [expr {$sum_y + $y / [llength $loads]}]
  }
  dict set fixed $port [list $sum_x $sum_y]
}

proc resolve {net} {
  while {[dict exists $::aliases $net]} {
    set net [dict get $::aliases $net]
  }
  return $net
}

# nets of the patch and the gates on them
set net_gates {}
dict for {name gate} $gates {
  lassign $gate master pins
  dict for {pin net} $pins {
    dict lappend net_gates [resolve $net] $name
  }
}

# each gate goes to the middle of what it connects to, found by repeated averaging, and then to the
# nearest free spare of its function. scarce functions pick first
set place {}
set centre_x 0.0
set centre_y 0.0
dict for {port point} $fixed {
  set centre_x [expr {$centre_x + [lindex $point 0] / [dict size $fixed]}]
  set centre_y [expr {$centre_y + [lindex $point 1] / [dict size $fixed]}]
}
dict for {name gate} $gates {
  dict set place $name [list $centre_x $centre_y]
}
set fixed_points {}
dict for {port point} $fixed {
  dict lappend fixed_points [resolve $port] $point
}
proc net_points {net skip} {
  set points [expr {[dict exists $::fixed_points $net] ? [dict get $::fixed_points $net] : {}}]
  foreach other [expr {[dict exists $::net_gates $net] ? [dict get $::net_gates $net] : {}}] {
    if {$other ne $skip} {
      lappend points [dict get $::place $other]
    }
  }
  return $points
}
proc gate_target {name} {
  lassign [dict get $::gates $name] master pins
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {pin net} $pins {
    foreach point [net_points [resolve $net] $name] {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {0 0}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name gate} $gates {
    dict set place $name [gate_target $name]
  }
}

if {$patch_cells eq "spares"} {
  set order [lsort -command {apply {{a b} {
    set kind_a [spare_kind [lindex [dict get $::gates $a] 0]]
    set kind_b [spare_kind [lindex [dict get $::gates $b] 0]]
    expr {[llength [dict get $::free $kind_a]] - [llength [dict get $::free $kind_b]]}
  }}} [dict keys $gates]]

  proc nearest_spare {kind point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [dict get $::free $kind] {
      lassign [inst_centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    return $best
  }
  set taken {}
  foreach name $order {
    set kind [spare_kind [lindex [dict get $gates $name] 0]]
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
      error "patch: no spare $kind left for gate $name"
    }
    set inst [nearest_spare $kind [dict get $place $name]]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    dict set taken $name $inst
    dict set place $name [inst_centre $inst]
  }

  # second pass: a gate moves to a free spare nearer the middle of its now placed neighbours
  foreach name $order {
    set kind [spare_kind [lindex [dict get $gates $name] 0]]
    set target [gate_target $name]
    set current [dict get $taken $name]
    set candidate [nearest_spare $kind $target]
    if {$candidate eq ""} {
      continue
    }
    lassign $target x y
    lassign [inst_centre $current] current_x current_y
    lassign [inst_centre $candidate] candidate_x candidate_y
    if {abs($candidate_x - $x) + abs($candidate_y - $y) < abs($current_x - $x) + abs($current_y - $y)} {
      dict set free $kind [concat [lsearch -all -inline -not -exact [dict get $free $kind] $candidate] [list $current]]
      dict set taken $name $candidate
      dict set place $name [inst_centre $candidate]
    }
  }
} else {
  set db [ord::get_db]
  set taken {}
  foreach name [lsort [dict keys $gates]] {
    set master [$db findMaster [lindex [dict get $gates $name] 0]]
    if {$master eq "NULL"} {
      error "patch: no master [lindex [dict get $gates $name] 0]"
    }
    set inst [odb::dbInst_create $block $master eco_[regsub -all {[^A-Za-z0-9]} $name {}]]
    lassign [dict get $place $name] x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    dict set taken $name $inst
  }
}

# wires that change: nets that gain or lose a pin
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# the patch's own nets, created on first use
set patch_nets {}
proc patch_net {net} {
  set net [resolve $net]
  if {[dict exists $::port_net $net]} {
    return [dict get $::port_net $net]
  }
  if {![dict exists $::patch_nets $net]} {
    set name eco_[regsub -all {[^A-Za-z0-9]} $net _]
    set db_net [odb::dbNet_create $::block $name]
    if {$db_net eq "NULL"} {
      error "patch: net $name exists already"
    }
    dict set ::patch_nets $net $db_net
  }
  dict get $::patch_nets $net
}

# rewire the spares
set lines {}
set rewired {}
set wiring {}
global_route -start_incremental
dict for {name inst} $taken {
  lassign [dict get $gates $name] master pins
  if {$patch_cells eq "spares"} {
    $inst setDoNotTouch 0
  }
  set functions {}
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: spare [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    set new [patch_net $net]
    $iterm connect $new
    touch $new
    lappend functions "$pin=[$new getName]"
  }
  dict set wiring $inst [list $master $functions]
}

# the loads of each rectified net read the patch
dict for {port loads} $port_loads {
  set new [patch_net $port]
  foreach iterm $loads {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $new
    lappend rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads [$new getName]"
  }
  touch $new
}

# new cells take free sites near their place; fill gives way and is placed again, other cells stay
if {$patch_cells ne "spares"} {
  set fill {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # fill comes back where no new cell sits, with its own names, and the rest of the gaps get new fill
  set boxes {}
  dict for {name inst} $taken {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fill_removed {}
  foreach entry $fill {
    lassign $entry name master location orient
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $bx0 < $x_end && $y < $by1 && $by0 < $y_end} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend fill_removed $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ECO_FILLER_ $fill_cells
  global_connect
  dict for {name inst} $taken {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}

# unloaded patch nets would mean a wrong parse
dict for {net db_net} $patch_nets {
  if {[llength [$db_net getITerms]] < 2} {
    error "patch: net [$db_net getName] has [llength [$db_net getITerms]] pins"
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::flow_reports/4_patch_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# routed checks
check_placement -verbose
tee -quiet -variable messages "detailed_route -check_only -output_drc $::flow_reports/4_patch_drc.rpt"
if {![regexp {Number of violations = (\d+)} $messages -> violations]} {
  error "patch: the router's check gave no violation count"
}
set antennas [check_antennas -report_file $::flow_reports/4_patch_antenna.rpt]
save_stage 4_patch
dict for {inst entry} $wiring {
  lassign $entry master functions
  lassign [inst_centre $inst] x y
  lappend lines [format "%s %s at %.3f %.3f: %s" [$inst getName] $master [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [join $functions " "]]
}
set after [patch_slacks]

set file [open $record w]
puts $file "start: $::env(START_DB)"
puts $file "patch: $patch_dir/mapped.v, [dict size $gates] gates on [expr {$patch_cells eq "spares" ? "spare cells" : "new cells"}]"
puts $file "before: $before"
puts $file "after: $after"
puts $file "router violations $violations, antenna violations $antennas"
puts $file "nets rerouted [dict size $touched]"
if {[info exists fill_removed]} {
  puts $file "fill cells removed [llength $fill_removed]: [join $fill_removed { }]"
}
puts $file "\n[expr {$patch_cells eq "spares" ? "spares taken" : "cells added"}] (name master place: pin=net):"
puts $file [join [lsort $lines] \n]
puts $file "\nloads moved to the patch:"
puts $file [join [lsort $rewired] \n]
puts $file "\nnets rerouted:"
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "patch: [dict size $gates] gates on [expr {$patch_cells eq "spares" ? "spare" : "new"}] cells, [dict size $touched] nets rerouted, $before -> $after"

if {$violations > 0 || $antennas > 0} {
  error "patch: $violations router violations and $antennas antenna violations, see $::flow_reports"
}
