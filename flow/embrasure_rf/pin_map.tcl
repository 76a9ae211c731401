# Signal pins at the layer, place and shape that they have in the pin map, an abstract of the block.
# Every signal port must have exactly one rectangle there and every signal pin of the map a port, so
# that one top floorplan takes each part of the block.

# signal pins of the map: name, layer and rectangle
set map {}
set file [open $pin_map]
set pin ""
set layer ""
set use SIGNAL
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set use SIGNAL
      set rects {}
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin eq ""} {
        continue
      }
      if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
        error "pin map: unread rectangle of $pin in $pin_map: $line"
      }
      lappend rects [list $layer {*}[lrange $words 1 4]]
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        if {$use eq "SIGNAL"} {
          if {[llength $rects] != 1} {
            error "pin map: $pin has [llength $rects] rectangles in $pin_map, one expected"
          }
          dict set map $pin [lindex $rects 0]
        }
        set pin ""
      }
    }
  }
}
close $file
if {![dict size $map]} {
  error "pin map: no signal pin in $pin_map"
}

# each signal port of the design takes its pin from the map
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set missing {}
set placed 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $map $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $map $name] layer x0 y0 x1 y1
  set layer_db [[ord::get_db_tech] findLayer $layer]
  if {$layer_db eq "NULL"} {
    error "pin map: no layer $layer for $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer_db {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus FIRM
  dict unset map $name
  incr placed
}
if {[llength $missing]} {
  error "pin map: [llength $missing] ports of the design not in $pin_map: [lrange $missing 0 9]"
}
if {[dict size $map]} {
  error "pin map: [dict size $map] pins of $pin_map not in the design: [lrange [dict keys $map] 0 9]"
}
puts "pin map: $placed signal pins fixed from $pin_map"
