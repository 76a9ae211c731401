source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

load_stage 2_place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block_db [ord::get_db_block]

# the macros' clock pins stay off the tree builder, which would give them a tree of their own
set macro_clocks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock: [dict size $macro_clocks] macro clock pins held back"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# ungated tree nets: from the clock port through the tree's buffers only
proc tree_nets {root} {
  set found [dict create [$root getName] $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match $::clock_cell_pattern [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $found [$out getName]]} {
        dict set found [$out getName] $out
        lappend pending $out
      }
    }
  }
  return $found
}

# each macro hangs on a buffer of its own, fed from the nearby tree net whose arrival lies a
# stage ahead of the registers' mean, so that it is clocked with the registers and a little early
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]] / [llength $clock_pins]}]
set target [expr {$register_mean - $macro_clock_lead}]
puts [format "clock: registers' mean arrival %.1f ps, macro feeds aimed at %.1f ps" $register_mean $target]

set clock_net [$block_db findNet [lindex [dict values $macro_clocks] 0]]
set feeds {}
dict for {name net} [tree_nets $clock_net] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend feeds [list $net [$driver getInst] [get_property $pin arrival_max_rise]]
  }
}

set dbu [$block_db getDbUnitsPerMicron]
set index 0
dict for {name net_name} $macro_clocks {
  set macro [$block_db findInst $name]
  set pin_box [[$macro findITerm $macro_clock_pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach feed $feeds {
    lassign $feed net driver arrival
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {abs($arrival - $target) + $macro_clock_ps_per_um * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $driver $arrival $distance]
    }
  }
  lassign $best cost feed_net driver arrival distance
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $macro_clock_buffer] clock_macro_buffer_$index]
  set net [odb::dbNet_create $block_db clock_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  [$macro findITerm $macro_clock_pin] connect $net
  # beside the pin, in the channel that it faces
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] [expr {$pin_y - round(4.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s fed from %s (%.1f ps), %.1f um away" $name [$feed_net getName] $arrival $distance]
  incr index
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach macro [get_cells -filter "ref_name == $macro_master"] {
  puts [format "clock: %s clocked at %.1f ps" [get_full_name $macro] [get_property [get_pins [get_full_name $macro]/$macro_clock_pin] arrival_max_rise]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 3_cts
report_stage 3_cts
