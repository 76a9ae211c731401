# lane of a data or lane-mask bit, -1 for other ports
proc port_lane {name} {
  if {[regexp {_(data|a|b|c)\[(\d+)\]$} $name -> field bit]} {
    return [expr {$bit / 32}]
  }
  if {[regexp {_lane_mask\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# ports by region
set pin_lists {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set group ""
  dict for {candidate patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $candidate
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  switch $group {
    "" {
      error "pins: port $name has no region"
    }
    north_lanes - south_lanes {
      set lane [port_lane $name]
      set group [string map {_lanes ""} $group]_[expr {$lane < 4 ? "west" : "east"}]
      # the south data bits of a lane keep to the lane's band, so that the lanes' registers and crossbar
      # columns stay side by side whatever the first placement does
      if {$group in {south_west south_east} && ![string match *_lane_mask* $name]} {
        append group _lane$lane
      }
    }
    sides {
      regexp {\[(\d+)\]} $name -> bit
      set group [expr {[info exists bit] && $bit >= $scan_chains / 2 ? "east" : "west"}]
      unset -nocomplain bit
    }
  }
  dict lappend pin_lists $group $name
}

# regions from the macro rows: the north pins stay within the centre column
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_xc [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set west_inner [expr {[$core xMin] / double($dbu)}]
set east_inner [expr {[$core xMax] / double($dbu)}]
set macro_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [$box yMin] / double($dbu) - [lindex $macro_halo 1])}]
  if {[$box xMax] / double($dbu) < $die_xc} {
    set west_inner [expr {max($west_inner, [$box xMax] / double($dbu) + $macro_channel)}]
  } else {
    set east_inner [expr {min($east_inner, [$box xMin] / double($dbu) - $macro_channel)}]
  }
}
set north_third [expr {($east_inner - $west_inner) / 6}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set regions [dict create \
  north_centre [format "top:%.3f-%.3f" [expr {$die_xc - $north_third}] [expr {$die_xc + $north_third}]] \
  north_west [format "top:%.3f-%.3f" $west_inner [expr {$die_xc - $north_third}]] \
  north_east [format "top:%.3f-%.3f" [expr {$die_xc + $north_third}] $east_inner] \
  south_centre [format "bottom:%.3f-%.3f" [expr {$die_xc - $pin_south_centre}] [expr {$die_xc + $pin_south_centre}]] \
  south_west [format "bottom:%.3f-%.3f" $core_x0 [expr {$die_xc - $pin_south_centre}]] \
  south_east [format "bottom:%.3f-%.3f" [expr {$die_xc + $pin_south_centre}] $core_x1] \
  west [format "left:%.3f-%.3f" $core_y0 $macro_bottom] \
  east [format "right:%.3f-%.3f" $core_y0 $macro_bottom]]
# South lane bands: four to each half of the south lane regions, lane 0 and lane 4 at the die's edges and
# lanes 3 and 7 next to the centre
set west_band [expr {($die_xc - $pin_south_centre - $core_x0) / 4}]
set east_band [expr {($core_x1 - $die_xc - $pin_south_centre) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  dict set regions south_west_lane$lane [format "bottom:%.3f-%.3f" [expr {$core_x0 + $lane * $west_band}] \
    [expr {$core_x0 + ($lane + 1) * $west_band}]]
  dict set regions south_east_lane[expr {$lane + 4}] [format "bottom:%.3f-%.3f" \
    [expr {$core_x1 - ($lane + 1) * $east_band}] [expr {$core_x1 - $lane * $east_band}]]
}
dict for {group names} $pin_lists {
  puts "pins: [llength $names] in $group ([dict get $regions $group])"
  set_io_pin_constraint -pin_names $names -region [dict get $regions $group]
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
