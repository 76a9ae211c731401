# spare gates for metal-only changes, in groups on a regular grid over the logic area. They take free
# sites after legalization, so the logic keeps its placement. There are no spare flops: every flop must
# be on one of the equal scan chains, and a spare flop would also need a clock.

# the kit has no 2:1 multiplexer, so an AO22 with one of the group's inverters on the select stands in
set spare_cells {
  INVx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 INVx4_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
}
# each gate gets a tie cell of its own beside it, so that taking a gate into use cuts one short net
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 33.0
set spare_reach 6.0
set spare_clearance 1.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set reach [expr {round($spare_reach * $dbu)}]
set clearance [expr {round($spare_clearance * $dbu)}]

# keep-outs: macros with their halo, and the channel blockages
lassign $macro_halo halo_x halo_y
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

proc spare_area_free {x0 y0 x1 y1} {
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  return 1
}

# rows by height, and the stretches that placed cells take in each
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# site of a row piece nearest to x where width fits between placed cells, or {} if none
proc spare_slot {y x width origin low high} {
  set stretches [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
  set best {}
  set start $low
  foreach stretch [concat $stretches [list [list $high $high]]] {
    lassign $stretch begin end
    set gap_end [expr {min($begin, $high)}]
    if {$gap_end - $start >= $width} {
      set candidate [expr {max($start, min($x - $width / 2, $gap_end - $width))}]
      set candidate [expr {$origin + $::site_width * (($candidate - $origin + $::site_width - 1) / $::site_width)}]
      if {$candidate + $width <= $gap_end && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
        set best $candidate
      }
    }
    set start [expr {max($start, $end)}]
  }
  return $best
}

# grid centred on the core
set pitch [expr {round($spare_pitch * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {round(double($core_width) / $pitch)}]
set grid_rows [expr {round(double($core_height) / $pitch)}]
set x_start [expr {[$core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ($core_height - ($grid_rows - 1) * $pitch) / 2}]

set tie_master [$db findMaster $spare_tie]
set groups 0
set spares 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $grid_row * $pitch}]
    if {![spare_area_free [expr {$x - $reach - $clearance}] [expr {$y - $reach - $clearance}] \
        [expr {$x + $reach + $clearance}] [expr {$y + $reach + $clearance}]]} {
      continue
    }
    set prefix [format "spare_%d_%d" [expr {round(double($x) / $dbu)}] [expr {round(double($y) / $dbu)}]]

    # gates with all inputs low, outputs open
    foreach {name count} $spare_cells {
      regexp {^([A-Za-z0-9]+)_ASAP7} $name -> kind
      set master [$db findMaster $name]
      set width [expr {[$tie_master getWidth] + [$master getWidth]}]
      for {set index 0} {$index < $count} {incr index} {
        # tie and gate side by side in the free sites nearest the grid point
        set best {}
        dict for {row_y pieces} $rows {
          if {abs($row_y + $row_height / 2 - $y) > $reach} {
            continue
          }
          foreach piece $pieces {
            lassign $piece piece_x0 piece_x1 orient
            set low [expr {max($piece_x0, $x - $reach)}]
            set high [expr {min($piece_x1, $x + $reach)}]
            set slot [spare_slot $row_y $x $width $piece_x0 $low $high]
            if {$slot ne ""} {
              set cost [expr {abs($slot + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $slot $row_y $orient]
              }
            }
          }
        }
        if {$best eq ""} {
          error "spares: no room for $name within $spare_reach um of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        }
        lassign $best cost slot_x slot_y orient
        dict lappend taken $slot_y [list $slot_x [expr {$slot_x + $width}]]

        set gate_name ${prefix}_[string tolower $kind]_$index
        set tie [odb::dbInst_create $block $tie_master ${gate_name}_tie]
        set gate [odb::dbInst_create $block $master $gate_name]
        set tie_net [odb::dbNet_create $block ${gate_name}_low]
        [$tie findITerm L] connect $tie_net
        foreach iterm [$gate getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        foreach inst [list $tie $gate] location [list $slot_x [expr {$slot_x + [$tie_master getWidth]}]] {
          $inst setOrient $orient
          $inst setLocation $location $slot_y
          $inst setPlacementStatus PLACED
        }
        incr spares 2
      }
    }
    incr groups
  }
}

set_dont_touch [get_cells spare_*]
puts [format "spares: %d cells in %d groups, %.1f um grid" $spares $groups $spare_pitch]
