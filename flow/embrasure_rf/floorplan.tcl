source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl
source flow/embrasure_rf/scan.tcl

read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $block
read_constraints

# scan flops first, so that the outline counts their area
swap_scan_flops scan_en

# outline from the starting utilization, unless frozen in setup
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_db [$lib findSite $site]
  }
}
set site_width [expr {double([$site_db getWidth]) / $dbu}]
set row_height [expr {double([$site_db getHeight]) / $dbu}]
if {$die_area eq ""} {
  set cell_area 0.0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {$cell_area / $start_utilization}]
  set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
  set core_height [expr {$row_height * round($core_width * $aspect_ratio / $row_height)}]
  set die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
  puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]
}
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_box [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl
lassign $core_box core_x0 core_y0 core_x1 core_y1

# macros: low halves west, mirrored so their pins face east; high halves east, pins west
proc bank_of {inst} {
  regexp {bank\D*(\d+)} [$inst getName] -> bank
  return $bank
}
set west_macros {}
set east_macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {[string match $macro_west_pattern [$inst getName]]} {
    lappend west_macros $inst
  } elseif {[string match $macro_east_pattern [$inst getName]]} {
    lappend east_macros $inst
  } else {
    error "floorplan: macro [$inst getName] is neither low nor high half"
  }
}
set west_macros [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $west_macros]
set east_macros [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $east_macros]

set macro_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_db getHeight]) / $dbu}]
set macro_y [expr {0.048 * floor(($core_y1 - $macro_height) / 0.048)}]
set step [expr {$site_width * ceil(($macro_width + $macro_channel) / $site_width)}]
set index 0
foreach inst $west_macros {
  set x [expr {$core_x0 + $index * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation MY -exact
  incr index
}
set index 0
foreach inst $east_macros {
  set x [expr {$site_width * floor(($core_x1 - $macro_width) / $site_width) - $index * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation R0 -exact
  incr index
}
foreach inst [concat $west_macros $east_macros] {
  $inst setPlacementStatus FIRM
}

# the channel on each macro's pin side, and its mouth, stay free of logic in global placement, which
# left the mouths short of horizontal routing; legalizing and repair may still place cells there
foreach inst [concat $west_macros $east_macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round($macro_channel * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round($macro_channel * $dbu)}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block_db $x0 [expr {[$box yMin] - round($channel_mouth * $dbu)}] \
    $x1 [expr {round($core_y1 * $dbu)}]]
  $blockage setSoft
}

# centre column between the groups' last channels
set west_inner [expr {$core_x0 + [llength $west_macros] * $step}]
set east_inner [expr {$core_x1 - [llength $east_macros] * $step}]

# rows cut around the macros, taps
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# a row piece that got no tap (in a channel) gets one at its west end
set tap_db [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block_db getInsts] {
  if {[$inst getMaster] eq $tap_db} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block_db getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block_db $tap_db TAP_channel_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "floorplan: $added taps added in channel rows"

source flow/embrasure_rf/pdn.tcl

# reserved M7 tracks of the top, closed to routing
set reserved_db [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$reserved_db getWidth] / 2}]
set track_x [expr {round(($die_x0 + $reserved_offset) * $dbu)}]
set track_pitch [expr {round($reserved_pitch * $dbu)}]
set y0 [expr {round($die_y0 * $dbu)}]
set y1 [expr {round($die_y1 * $dbu)}]
set reserved 0
while {$track_x + $half_width <= round($die_x1 * $dbu)} {
  odb::dbObstruction_create $block_db $reserved_db [expr {$track_x - $half_width}] $y0 [expr {$track_x + $half_width}] $y1
  incr track_x $track_pitch
  incr reserved
}
puts "floorplan: $reserved reserved $reserved_layer tracks blocked"

save_stage 1_floorplan
report_design_area
