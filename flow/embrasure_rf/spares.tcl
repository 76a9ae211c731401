# spare cells for metal-only changes. Groups of gates and scan flops stand beside the control logic,
# where a change of control or error handling is made, and small groups of buffers and inverters for
# hold repair stand on a grid over the logic area. place.tcl calls add_spare_flops after the first
# placement, so that the flops join the scan chains, and add_spare_gates after legalization, so that
# the logic keeps its placement.

# control groups: name, register pattern, groups. A register belongs to the first pattern it matches,
# and a function of two groups is split at the median of its longer side
set spare_functions {
  error {^u_issue\.(err_|config_flag|allocate_flag|alu_flag|ls_flag|lost_flag|config_lost_flag|allocate_lost_flag)} 1
  issue {^u_issue\.} 2
  sequencer {^u_sequencer\.} 2
  collector {^gen_collector\[\d+\]\.u_collector\.(state|need|busy)} 2
  scoreboard {^u_scoreboard\.} 1
  alu_port {^u_alu_port\.(?!gen_lane)} 1
  ls_port {^u_ls_port\.(?!gen_lane)} 1
}

# The issue inputs enter at the north edge and their registers lie below, so the issue and sequencer
# groups take the centres of their registers' southern half, out of the way of the input wires.
set spare_south_functions {issue sequencer}

# gates of a control group, about half of each kind that the error port's change of release 1.1 took
# when mapped onto the flow's cells. The kit has no 2:1 multiplexer, so an AO22 with an inverter on
# the select stands in.
set spare_control_cells {
  INVx1_ASAP7_75t_L 14 INVx2_ASAP7_75t_L 3 BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 3 OR2x2_ASAP7_75t_L 3
  AND3x1_ASAP7_75t_L 5 OR3x1_ASAP7_75t_L 2 AND4x1_ASAP7_75t_L 1 OR4x1_ASAP7_75t_L 1 AND5x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L 6 AO21x2_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 5 OAI21x1_ASAP7_75t_L 2
  OA21x2_ASAP7_75t_L 5 OA211x2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 4 AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 4 AO221x1_ASAP7_75t_L 2
  OA222x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 5 AO331x1_ASAP7_75t_L 1 OA33x2_ASAP7_75t_L 1
}
# four flops in each of ten groups: the 40 spare flops bring the 11,288 flops to 11,328, and the 16 chains
# are 708 long each. A flop count that is not a multiple of 16 leaves the chains one flop apart.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops_per_group 4

# hold groups on a grid, for the ECO stage's metal-only hold repair
set spare_hold_cells {INVx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2}
set spare_pitch 24.0

# each gate and flop gets a tie cell of its own beside it, so that taking it into use cuts one short net
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 6.0
set spare_control_reach 8.0
set spare_clearance 1.0

# control groups from the placed registers: name, member instances
proc spare_control_groups {} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {function pattern count} $::spare_functions {
      if {[regexp $pattern $name]} {
        dict lappend members $function $inst
        break
      }
    }
  }

  set groups {}
  foreach {function pattern count} $::spare_functions {
    if {![dict exists $members $function]} {
      error "spares: no placed register of $function"
    }
    set insts [dict get $members $function]
    if {$function in $::spare_south_functions} {
      set insts [spare_south_half $insts]
    }
    if {$count == 1} {
      lappend groups $function $insts
      continue
    }
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $insts]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * [llength $sorted] / $count}]
      set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
      lappend groups $function$part [lrange $sorted $first $last]
    }
  }
  return $groups
}

# registers of the southern half, away from the north pins
proc spare_south_half {insts} {
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  lmap inst $insts {expr {[lindex [$inst getLocation] 1] <= $median ? $inst : [continue]}}
}

proc spare_centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]
}

# cell with a tie cell of its own on the tie net NAME_low, inputs tied low except the listed pins
proc spare_cell {master name {free_pins {}}} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie] ${name}_tie]
  set inst [odb::dbInst_create $block $master $name]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $free_pins} {
      $iterm connect $tie_net
    }
  }
  return $inst
}

# spare flops: D low, clock from the clock port's net, scan enable and chain like every other flop. They
# start at the group's centre and take their sites with the gates after legalization.
proc add_spare_flops {clock_port scan_enable} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::spare_flop]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [$block findNet $scan_enable]
  set ::spare_groups [spare_control_groups]
  set kind [string tolower [lindex [split $::spare_flop _] 0]]
  set count 0
  foreach {group insts} $::spare_groups {
    lassign [spare_centre $insts] x y
    for {set index 0} {$index < $::spare_flops_per_group} {incr index} {
      set flop [spare_cell $master spare_${group}_${kind}_$index {CLK SE SI}]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $enable_net
      foreach inst [list $flop [$block findInst spare_${group}_${kind}_${index}_tie]] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      incr count
    }
  }
  puts "spares: $count spare flops in [expr {[llength $::spare_groups] / 2}] control groups"
}

# site of a row piece nearest to x where width fits between placed cells, or {} if none
proc spare_slot {taken site_width y x width origin low high} {
  set stretches [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set best {}
  set start $low
  foreach stretch [concat $stretches [list [list $high $high]]] {
    lassign $stretch begin end
    set gap_end [expr {min($begin, $high)}]
    if {$gap_end - $start >= $width} {
      set candidate [expr {max($start, min($x - $width / 2, $gap_end - $width))}]
      set candidate [expr {$origin + $site_width * (($candidate - $origin + $site_width - 1) / $site_width)}]
      if {$candidate + $width <= $gap_end && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
        set best $candidate
      }
    }
    set start [expr {max($start, $end)}]
  }
  return $best
}

proc add_spare_gates {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set clearance [expr {round($::spare_clearance * $dbu)}]
  set tie_master [$db findMaster $::spare_tie]

  # keep-outs: macros with their halo, and the channel blockages
  lassign $::macro_halo halo_x halo_y
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # rows by height, and the stretches that placed cells take in each; the spare flops are placed again
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  # places: control groups at the centre of their registers, hold groups on the grid centred on the core
  set places {}
  foreach {group insts} $::spare_groups {
    lassign [spare_centre $insts] x y
    lappend places $group $x $y $::spare_control_reach [concat $::spare_control_cells [list $::spare_flop $::spare_flops_per_group]]
  }
  set pitch [expr {round($::spare_pitch * $dbu)}]
  set reach [expr {round($::spare_reach * $dbu)}]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {round(double($core_width) / $pitch)}]
  set grid_rows [expr {round(double($core_height) / $pitch)}]
  set x_start [expr {[$core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + ($core_height - ($grid_rows - 1) * $pitch) / 2}]
  set hold_groups 0
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + $column * $pitch}]
      set y [expr {$y_start + $grid_row * $pitch}]
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x - $reach - $clearance < $kx1 && $kx0 < $x + $reach + $clearance && \
            $y - $reach - $clearance < $ky1 && $ky0 < $y + $reach + $clearance} {
          set clear 0
        }
      }
      if {$clear} {
        set group [format "%d_%d" [expr {round(double($x) / $dbu)}] [expr {round(double($y) / $dbu)}]]
        lappend places $group $x $y $::spare_reach $::spare_hold_cells
        incr hold_groups
      }
    }
  }

  set gates 0
  set flops 0
  set cells 0
  foreach {group x y group_reach group_cells} $places {
    set reach [expr {round($group_reach * $dbu)}]
    foreach {name count} $group_cells {
      regexp {^([A-Za-z0-9]+)_ASAP7} $name -> kind
      set master [$db findMaster $name]
      set width [expr {[$tie_master getWidth] + [$master getWidth]}]
      for {set index 0} {$index < $count} {incr index} {
        # tie and cell side by side in the free sites nearest the group's place
        set best {}
        dict for {row_y pieces} $rows {
          if {abs($row_y + $row_height / 2 - $y) > $reach} {
            continue
          }
          foreach piece $pieces {
            lassign $piece piece_x0 piece_x1 orient
            set low [expr {max($piece_x0, $x - $reach)}]
            set high [expr {min($piece_x1, $x + $reach)}]
            set slot [spare_slot $taken $site_width $row_y $x $width $piece_x0 $low $high]
            if {$slot ne ""} {
              set cost [expr {abs($slot + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $slot $row_y $orient]
              }
            }
          }
        }
        if {$best eq ""} {
          error "spares: no room for $name within $group_reach um of group $group at\
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        }
        lassign $best cost slot_x slot_y orient
        dict lappend taken $slot_y [list $slot_x [expr {$slot_x + $width}]]

        set cell_name spare_${group}_[string tolower $kind]_$index
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL"} {
          set inst [spare_cell $master $cell_name]
          incr gates
        } else {
          incr flops
        }
        set tie [$block findInst ${cell_name}_tie]
        foreach cell [list $tie $inst] location [list $slot_x [expr {$slot_x + [$tie_master getWidth]}]] {
          $cell setOrient $orient
          $cell setLocation $location $slot_y
          $cell setPlacementStatus PLACED
        }
        incr cells 2
      }
    }
  }

  # the flops stay free of dont_touch, which would stop the tree builder
  set_dont_touch [get_cells spare_* -filter "ref_name != $::spare_flop"]
  puts [format "spares: %d gates and %d flops with %d tie cells, %d control groups, %d hold groups on a %.1f um grid" \
    $gates $flops [expr {$cells / 2}] [expr {[llength $::spare_groups] / 2}] $hold_groups $::spare_pitch]
  foreach {group x y group_reach group_cells} $places {
    if {[dict exists $::spare_groups $group]} {
      puts [format "spares: group %s at %.1f %.1f um, beside %d registers" $group [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [llength [dict get $::spare_groups $group]]]
    }
  }
}
