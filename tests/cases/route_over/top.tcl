source flow/embrasure_rf/setup.tcl

set abstract $::env(ROUTE_OVER_LEF)
set work $::env(ROUTE_OVER_DIR)
file mkdir $work

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $abstract

# die: the block with a margin of ten reserved pitches on the sides and 2 um at both ends, so that
# the block's reserved tracks lie on the top's own tracks
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $block]
if {$master eq "NULL"} {
  error "route_over: no $block in $abstract"
}
set margin_x [expr {round(10 * $reserved_pitch * $dbu)}]
set margin_y [expr {2 * $dbu}]
set block_width [$master getWidth]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {[$master getHeight] + 2 * $margin_y}]

# one net a reserved track, with a pin on the track at each edge of the die
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set pin_length [expr {round(0.128 * $dbu)}]
set first_track [expr {$margin_x + round($reserved_offset * $dbu)}]
set pitch [expr {round($reserved_pitch * $dbu)}]

# The detailed router stops with the reserved layer alone (DRT-0064), so it also gets the layer
# below, closed by a blockage over the whole die. The reserved layer is closed beside the block,
# half a reserved pitch from the outer tracks, or the router takes the outer wires round the block.
# The global router is left out: it sees the abstract's open channels as hardly any capacity, and
# its detours left 766,533 violations after the first detailed pass. Each net's guide is a straight
# column of one reserved pitch instead.
set lower_layer [[$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]] getName]

set pins {}
set nets {}
set guides {}
set count 0
set last_track $first_track
for {set x $first_track} {$x - $margin_x + $half_width <= $block_width} {incr x $pitch} {
  foreach {side direction y} [list north INPUT [expr {$die_height - $pin_length / 2}] south OUTPUT [expr {$pin_length / 2}]] {
    lappend pins "- track_${count}_$side + NET track_$count + DIRECTION $direction + USE SIGNAL\
      + LAYER $reserved_layer ( -$half_width [expr {-$pin_length / 2}] ) ( $half_width [expr {$pin_length / 2}] )\
      + FIXED ( $x $y ) N ;"
  }
  lappend nets "- track_$count ( PIN track_${count}_north ) ( PIN track_${count}_south ) + USE SIGNAL ;"
  lappend guides "track_$count\n(\n[expr {$x - $pitch / 2}] 0 [expr {$x + $pitch / 2}] $die_height $reserved_layer\n)"
  set last_track $x
  incr count
}

set file [open $work/top.def w]
puts $file "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN route_over ;
UNITS DISTANCE MICRONS $dbu ;
DIEAREA ( 0 0 ) ( $die_width $die_height ) ;
COMPONENTS 1 ;
- u_block $block + FIXED ( $margin_x $margin_y ) N ;
END COMPONENTS
BLOCKAGES 3 ;
- LAYER $lower_layer RECT ( 0 0 ) ( $die_width $die_height ) ;
- LAYER $reserved_layer RECT ( 0 0 ) ( [expr {$first_track - $pitch / 2}] $die_height ) ;
- LAYER $reserved_layer RECT ( [expr {$last_track + $pitch / 2}] 0 ) ( $die_width $die_height ) ;
END BLOCKAGES
PINS [llength $pins] ;
[join $pins \n]
END PINS
NETS [llength $nets] ;
[join $nets \n]
END NETS
END DESIGN"
close $file
set file [open $work/route.guide w]
puts $file [join $guides \n]
close $file

read_def $work/top.def
source $platform_dir/openRoad/make_tracks.tcl
puts "route_over: $count nets on the reserved $reserved_layer tracks"

set_routing_layers -signal $lower_layer-$reserved_layer
read_guides $work/route.guide

# two passes at most: the reserved tracks route clean in the first, and each pass takes ten minutes
detailed_route -output_drc $work/drc.rpt -droute_end_iter 1 -verbose 1
write_def $work/routed.def
