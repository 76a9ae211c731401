# The clock tree moves each register clock gate to the middle of its registers and sizes it up. The 18 gates
# of one collector lane clock registers spread over the whole lane and share one middle, where release 2.2's
# tree stacked them as DC gates, whose M2 shapes span the cell, and the global route overflowed. Each gate
# takes a site near that middle here, apart from the others, at one size, and stays FIRM for the tree.
proc place_register_clock_gates {pattern master_name apart_x apart_y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set step [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]

  # row pieces by height, and the fixed cells in them (taps)
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && ![string match $pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # gates that clock registers only (the macros' gates are placed by the clock stage), with their middle
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm GCLK]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set count 0
    set registers 1
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set registers 0
        break
      }
      set box [$load getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$registers || $count == 0} {
      continue
    }
    lappend gates [list $inst [expr {$sx / $count}] [expr {$sy / $count}] $count]
  }

  # larger gates first; each takes the legal site nearest its middle that keeps apart from those placed
  set apart_x [expr {round($apart_x * $dbu)}]
  set apart_y [expr {round($apart_y * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set placed {}
  set moved 0.0
  set offset 0.0
  set resized 0
  foreach entry [lsort -integer -decreasing -index 3 $gates] {
    lassign $entry inst cx cy count
    set best ""
    dict for {y pieces} $rows {
      set dy [expr {abs($y + $row_height / 2.0 - $cy)}]
      if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
        continue
      }
      foreach piece $pieces {
        lassign $piece px0 px1 orient
        set want [expr {$cx - $width / 2.0}]
        for {set dx 0} {$dx <= $reach && ($best eq "" || $dx + $dy < [lindex $best 0])} {incr dx $step} {
          foreach sign {1 -1} {
            set x [expr {$px0 + $site_width * round(($want + $sign * $dx - $px0) / $site_width)}]
            if {$x < $px0 || $x + $width > $px1} {
              continue
            }
            set clear 1
            foreach other $placed {
              lassign $other ox oy
              if {abs($x - $ox) < $apart_x && abs($y - $oy) < $apart_y} {
                set clear 0
                break
              }
            }
            if {$clear && [dict exists $fixed $y]} {
              foreach span [dict get $fixed $y] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                  set clear 0
                  break
                }
              }
            }
            if {$clear} {
              set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $orient]
              }
            }
          }
        }
      }
    }
    if {$best eq ""} {
      error "gates: no site for [$inst getName] within [expr {double($reach) / $dbu}] um of its registers"
    }
    lassign $best cost x y orient
    lassign [$inst getLocation] old_x old_y
    set moved [expr {$moved + double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    set offset [expr {$offset + $cost / $dbu}]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr resized
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed [list $x $y]
  }
  set count [expr {max(1, [llength $gates])}]
  puts [format "gates: %d register clock gates as %s, moved %.1f um on average, %.1f um from their registers' middle on average" \
    [llength $gates] $master_name [expr {$moved / $count}] [expr {$offset / $count}]]
  return [lmap entry $gates {lindex $entry 0}]
}
