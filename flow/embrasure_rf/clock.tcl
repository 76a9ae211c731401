source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

load_stage 2_place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block_db [ord::get_db_block]

# Each macro is clocked through a gate of its own beside its clock pin. The gates stay off the tree builder,
# which would give them a tree of their own, and are fed from the tree afterwards.
set macro_gates {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set driver [[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
    error "clock: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
  dict set macro_gates [$inst getName] [$gate getName]
  [$gate findITerm CLK] disconnect
}
puts "clock: [dict size $macro_gates] macro clock gates held back"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# The tree builder buffers the wire from the clock pin to the first branch. The top's clock driver takes
# that wire in the 850 MHz block, so the repeaters come out again, and both parts give the top the same
# pin load and insertion delay.
set port_net [[$block_db findBTerm clk] getNet]
set repeaters 0
while {[llength [$port_net getITerms]] == 1} {
  set repeater [[lindex [$port_net getITerms] 0] getInst]
  set output [[$repeater findITerm Y] getNet]
  if {![string match $clock_cell_pattern [[$repeater getMaster] getName]] || [llength [$output getITerms]] != 2} {
    break
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $repeater} {
      set load $iterm
    }
  }
  if {![string match $clock_cell_pattern [[[$load getInst] getMaster] getName]]} {
    break
  }
  $load disconnect
  $load connect $port_net
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
  incr repeaters
}
puts "clock: $repeaters repeaters taken off the clock pin's wire"

# the registers' mean arrival, ahead of which the macros are clocked by the lead
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]] / [llength $clock_pins]}]

# The macros are fed from a buffer of their own at the clock port, and not from the register tree. With tree
# nets as feeds too, the passes below took a tree net for a group whose delay on to the macros was 27 ps less
# than the buffer's, so that aims above 255 ps hung one group on the tree and left the two groups 80 ps apart.
# The buffer is small, since the top's driver sees its load on the pin.
set port_box [[lindex [[$block_db findBTerm clk] getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $macro_clock_root_buffer] clock_macro_buffer_root]
set root_net [odb::dbNet_create $block_db clock_macro_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - round(2.0 * [$block_db getDbUnitsPerMicron])}]
$root_buffer setPlacementStatus PLACED

lassign [$root_buffer getLocation] root_x root_y
set feeds [list [list $root_net $root_x $root_y [get_property [get_pins [$root_buffer getName]/Y] arrival_max_rise]]]

# gates beside the pins, in the channel that they face
set dbu [$block_db getDbUnitsPerMicron]
dict for {name gate_name} $macro_gates {
  set macro [$block_db findInst $name]
  set gate [$block_db findInst $gate_name]
  set pin_box [[$macro findITerm $macro_clock_pin] getBBox]
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $side * round(2.0 * $dbu)}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - round(4.0 * $dbu)}]
  $gate setPlacementStatus PLACED
}

# The gates of each macro group share a buffer in the group's middle channel, fed from the macros' buffer at
# the clock port. The passes measure the delay on to the macros of each group.
set groups [dict create west $macro_west_pattern east $macro_east_pattern]
set buffers {}
dict for {group pattern} $groups {
  set members [dict filter $macro_gates key $pattern]
  set x_sum 0
  foreach gate_name [dict values $members] {
    incr x_sum [lindex [[$block_db findInst $gate_name] getLocation] 0]
  }
  set x_mean [expr {$x_sum / [dict size $members]}]
  set nearest ""
  foreach gate_name [dict values $members] {
    lassign [[$block_db findInst $gate_name] getLocation] x y
    if {$nearest eq "" || abs($x - $x_mean) < [lindex $nearest 0]} {
      set nearest [list [expr {abs($x - $x_mean)}] $x $y]
    }
  }
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $macro_clock_buffer] clock_macro_buffer_$group]
  set net [odb::dbNet_create $block_db clock_macro_$group]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach gate_name [dict values $members] {
    [[$block_db findInst $gate_name] findITerm CLK] connect $net
  }
  $buffer setLocation [lindex $nearest 1] [expr {[lindex $nearest 2] - round(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  dict set buffers $group [list $buffer [dict keys $members]]
}

set target [expr {$register_mean - $macro_clock_lead}]
set delays [dict map {group pattern} $groups {expr {$macro_clock_gate_delay}}]
foreach pass {1 2 3} {
  set chosen {}
  dict for {group entry} $buffers {
    lassign $entry buffer macros
    lassign [$buffer getLocation] buffer_x buffer_y
    set best ""
    foreach feed $feeds {
      lassign $feed net x y arrival
      set distance [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $dbu}]
      set cost [expr {abs($arrival + [dict get $delays $group] - $target) + $macro_clock_ps_per_um * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance]
      }
    }
    lassign $best cost feed_net arrival distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $feed_net
    dict set chosen $group [list $feed_net $arrival $distance]
  }
  estimate_parasitics -placement
  dict for {group entry} $buffers {
    lassign $entry buffer macros
    lassign [dict get $chosen $group] feed_net arrival distance
    set arrivals [lmap name $macros {get_property [get_pins [string map {\\ {}} $name]/$macro_clock_pin] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set delays $group [expr {$mean - $arrival}]
    puts [format "clock: pass %d, %s macros fed from %s (%.1f ps), %.1f um away, clocked at %.1f to %.1f ps for %.1f ps" \
      $pass $group [$feed_net getName] $arrival $distance [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  }
}
# Each group's buffer then takes the size that clocks its macros nearest the target.
dict for {group entry} $buffers {
  lassign $entry buffer macros
  set best ""
  foreach size $macro_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set arrivals [lmap name $macros {get_property [get_pins [string map {\\ {}} $name]/$macro_clock_pin] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock: %s macros' buffer as %s clocks them at %.1f ps" $group $size $mean]
    if {$best eq "" || abs($mean - $target) < [lindex $best 0]} {
      set best [list [expr {abs($mean - $target)}] $size $mean]
    }
  }
  lassign $best miss size mean
  $buffer swapMaster [[ord::get_db] findMaster $size]
  puts [format "clock: %s macros' buffer as %s, clocked at %.1f ps for %.1f ps" $group $size $mean $target]
}
estimate_parasitics -placement

if {[llength [$root_net getITerms]] < 2} {
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $root_net
  puts "clock: the macros' buffer at the clock port is not used"
}
puts [format "clock: registers' mean arrival %.1f ps, macros' lead %.1f ps" $register_mean $macro_clock_lead]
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

# path from x y through the flops of a piece: nearest neighbour, then 2-opt behind the first flop
proc piece_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend path $flop
    lassign $flop - x y
  }

  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] - ax ay
      lassign [lindex $path $i] - bx by
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $path $j] - cx cy
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $path [expr {$j + 1}]] - dx dy
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
          lassign [lindex $path $i] - bx by
        }
      }
    }
  }
  return $path
}

# Chains again, now that the tree stands, in bands as in the first stitch. A leg of a band is cut into
# pieces, the flops of one tree leaf within a column, and within a piece the flops behind one clock gate
# follow each other. Flops behind one gate keep the common path credit down to the gate, and a step
# between gates on one tree leaf loses little of it. The later-clocked piece and gate come first, so that
# a step captures no later than it launches where the leg allows. This stays here and not in scan.tcl
# because the clock stage is redone only when its own inputs change.
proc restitch_scan_chains {chains piece_width stretch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # clock group of each flop (the gate that its clock passes, else its leaf net) and the tree leaf net
  # that feeds the group, with mean early arrivals at the fast corner
  set flops {}
  set groups {}
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    set inst [$block findInst [string range [get_full_name $pin] 0 end-4]]
    lassign [$inst getLocation] x y
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $groups [$leaf getName]]} {
      set group [list [$leaf getName] [$leaf getName]]
      set net $leaf
      while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        if {[string match $::clock_gate_pattern [[$cell getMaster] getName]]} {
          set group [list [$cell getName] [[[$cell findITerm CLK] getNet] getName]]
          break
        }
        set input [$cell findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      }
      dict set groups [$leaf getName] $group
    }
    lassign [dict get $groups [$leaf getName]] group tree_leaf
    lappend flops [list $inst $x $y $group $tree_leaf]
    set arrival [get_property $pin arrival_min_rise]
    dict lappend arrivals $group $arrival
    dict lappend arrivals $tree_leaf $arrival
  }
  dict for {name times} $arrivals {
    dict set arrivals $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  # scan input nets, before any flop changes chain
  set heads {}
  set head_heights {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head ""
    while {$head eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set head $net
        } else {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$head eq "" && $next eq ""} {
        error "scan: no flop behind scan_in\[$chain\]"
      }
      set net $next
    }
    lappend heads $head
    lappend head_heights [list $chain [lindex [[[$head getFirstOutput] getInst] getLocation] 1]]
  }

  # sides, bands, legs out and back. On each side the bands go to the chains in the order of their scan
  # inputs' heights, which keeps the wires from the ports short.
  set total [llength $flops]
  set flops [lsort -integer -index 1 $flops]
  set west [expr {$chains / 2 * $total / $chains}]
  set orders {}
  set index 0
  foreach side_flops [list [lrange $flops 0 [expr {$west - 1}]] [lrange $flops $west end]] outward {increasing decreasing} \
    side_chains [list [lrange $head_heights 0 [expr {$chains / 2 - 1}]] [lrange $head_heights [expr {$chains / 2}] end]] {
    set inward [expr {$outward eq "increasing" ? "decreasing" : "increasing"}]
    set side_flops [lsort -integer -index 2 $side_flops]
    set side_chains [lsort -integer -index 1 $side_chains]
    set first 0
    for {set band 0} {$band < $chains / 2} {incr band} {
      set length [expr {($index + 1) * $total / $chains - $index * $total / $chains}]
      set members [lrange $side_flops $first [expr {$first + $length - 1}]]
      incr first $length
      set middle [expr {$length / 2}]
      set order {}
      foreach leg [list [lrange $members 0 [expr {$middle - 1}]] [lrange $members $middle end]] direction [list $outward $inward] {
        set pieces {}
        foreach flop $leg {
          dict lappend pieces [list [lindex $flop 4] [expr {int(floor(double([lindex $flop 1]) / $dbu / $piece_width))}]] $flop
        }
        set ranked {}
        dict for {key piece} $pieces {
          set sum [tcl::mathop::+ {*}[lmap flop $piece {lindex $flop 1}]]
          lappend ranked [list [expr {double($sum) / [llength $piece] / $dbu}] [lindex $key 0] $piece]
        }

        # later-clocked tree leaf first within a stretch, later-clocked group first within a piece
        set stretches {}
        foreach entry [lsort -real -$direction -index 0 $ranked] {
          lassign $entry centre tree_leaf piece
          if {[llength $stretches] == 0 || abs($centre - $start) > $stretch} {
            lappend stretches {}
            set start $centre
          }
          lset stretches end [linsert [lindex $stretches end] end [list [dict get $arrivals $tree_leaf] $piece]]
        }
        foreach stretch_pieces $stretches {
          foreach item [lsort -real -decreasing -index 0 $stretch_pieces] {
            set piece_groups {}
            foreach flop [lindex $item 1] {
              dict lappend piece_groups [lindex $flop 3] $flop
            }
            set ranked_groups {}
            dict for {group group_flops} $piece_groups {
              lappend ranked_groups [list [dict get $arrivals $group] $group_flops]
            }
            foreach entry [lsort -real -decreasing -index 0 $ranked_groups] {
              lappend order [lindex $entry 1]
            }
          }
        }
      }
      dict set orders [lindex $side_chains $band 0] $order
      incr index
    }
  }

  # relink
  set old_nets {}
  set wire 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [dict get $orders $chain]
    set head [lindex $heads $chain]
    set input_buffer [[$head getFirstOutput] getInst]
    lassign [$input_buffer getLocation] x y
    set previous $head
    set first ""
    set leaf_steps 0
    set group_steps 0
    set last ""
    foreach group_flops $order {
      foreach flop [piece_path $group_flops $x $y] {
        lassign $flop inst flop_x flop_y group tree_leaf
        if {$last ne ""} {
          if {$tree_leaf ne [lindex $last 4]} {
            incr leaf_steps
          } elseif {$group ne [lindex $last 3]} {
            incr group_steps
          }
        }
        set last $flop
        if {$first eq ""} {
          set first $inst
        } else {
          set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
        }
        set x $flop_x
        set y $flop_y
        set iterm [$inst findITerm SI]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          dict set old_nets [$old getName] $old
          $iterm disconnect
        }
        $iterm connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
    }
    # the first buffer behind the chain on the way to its scan output
    set buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    while {[set driver [[[$buffer findITerm A] getNet] getFirstOutput]] ne "NULL" \
      && [string match $::clock_cell_pattern [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    }
    set input [$buffer findITerm A]
    dict set old_nets [[$input getNet] getName] [$input getNet]
    $input disconnect
    $input connect $previous

    # The port buffers move beside the first and the last flop, so that the long wires to the ports hang on
    # the port's driver and on the output buffer. On a weak input buffer such a wire read up to 18 ps more
    # hold slack in the estimates than in extraction, and the first link missed hold at sign-off.
    lassign [$first getLocation] first_x first_y
    $input_buffer setLocation $first_x $first_y
    $input_buffer setPlacementStatus PLACED
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "scan: chain %d of %d flops, %d steps between tree leaves, %d between gates on one leaf" \
      $chain [tcl::mathop::+ {*}[lmap group_flops $order {llength $group_flops}]] $leaf_steps $group_steps]
  }
  puts [format "scan: %.0f um from flop to flop along the chains" [expr {double($wire) / $dbu}]]

  # buffers left on old links
  set removed 0
  set pending [dict keys $old_nets]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      continue
    }
    set upstream [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend pending [$upstream getName]
    }
  }
  puts "scan: $removed buffers of the old links removed"
}

restitch_scan_chains $scan_chains $scan_piece_width $scan_stretch
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin

# Input ports are repaired to a wider hold margin. Their paths share no clock path with the registers, so
# the estimated tree enters them whole, and the later stages anchor the input delays before they have
# parasitics. The port delays are taken earlier by the difference for the repair, and then read again.
set_input_delay {*}[at_mean_arrival clk] -min [expr {$hold_margin - $port_hold_margin}] [all_inputs -no_clocks]
hold_input_ports 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
hold_input_ports 0
read_constraints
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 3_cts
report_stage 3_cts
