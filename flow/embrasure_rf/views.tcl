source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

# one corner a session, since with both loaded the fast model gets the slow clock-to-output
set corner $::env(VIEWS_CORNER)
set slow_corner [lindex [dict keys $liberty_files] 0]
set liberty_files [dict filter $liberty_files key $corner]
if {![dict size $liberty_files]} {
  error "views: no corner $corner in the setup"
}
set views $::env(VIEWS_DIR)
set name ${block}_[string tolower $corner]
file mkdir $views

set ::clock_tree_built 1
read_libraries
read_db $::flow_results/5_final.odb

# the first reading counts the port budgets from the clock edge, until the arrival is measured
set clock_arrival {0 0}
read_sdc constraints/${block}_views.sdc

# extracted wires; the kit has one set of extraction rules, so both corners get the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$name.spef
read_spef $views/$name.spef

# clock arrival of the register nearest the mean, the one sign-off counts the port budgets from
source /opt/signoff/sdc.tcl
set reference [lindex [at_mean_arrival clk] end]
with_output_to_variable arrivals [list report_arrival -digits 2 $reference]
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
  error "views: no rising clock arrival at [get_full_name $reference]"
}
puts "views: clock arrival $early to $late ps at [get_full_name $reference]"
set clock_arrival [list $early $late]
read_sdc constraints/${block}_views.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# constraints for the top's flat timing at this corner, with the writer's stamp left out
set sdc_file $views/$block[expr {$corner eq $slow_corner ? "" : "_[string tolower $corner]"}].sdc
write_sdc $sdc_file.raw
set file [open $sdc_file.raw]
set lines [lsearch -all -inline -not -regexp [split [string trimright [read $file] \n] \n] {^# generated-by}]
close $file
set file [open $sdc_file w]
puts $file [join $lines \n]
close $file
file delete $sdc_file.raw

write_timing_model -library_name $name $views/$name.lib

# the abstract holds for every corner, so the slow session alone writes it
if {$corner ne $slow_corner} {
  exit
}

# abstract: every layer in use is obstructed over the whole die, so that the top routes over the
# block only on the reserved tracks
set raw $views/${block}_whole.lef
write_abstract_lef -bloat_occupied_layers $raw

# Each reserved track is cut out of the M7 obstruction, with the layer's spacing on both sides, and
# the rest is given the rule width of a single wire, because the block's wires there are single
# wires at that spacing and a wide obstruction would ask for more. M9 holds only the supply pins,
# and its obstruction is dropped so that the top's grid can reach them.
set supply_layer M9
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer $reserved_layer]
set wire_width [$layer getWidth]
set reach [expr {$wire_width / 2 + [$layer getSpacing]}]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set first_track [expr {round($reserved_offset * $dbu)}]
set track_pitch [expr {round($reserved_pitch * $dbu)}]

set file [open $raw]
set lines [split [read $file] \n]
close $file
set file [open $views/$block.lef w]
set obstruction 0
set current ""
set cuts 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent current]} {
    if {$current eq $supply_layer} {
      continue
    }
    if {$current eq $reserved_layer} {
      set line "${indent}LAYER $current DESIGNRULEWIDTH [format %.3f [expr {double($wire_width) / $dbu}]] ;"
    }
  } elseif {$obstruction && $current eq $reserved_layer && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set track [expr {$first_track + max(0, ($x0 - $reach - $first_track) / $track_pitch) * $track_pitch}]
    set left $x0
    while {$track - $reach < $x1 && $track + $wire_width / 2 <= $die_width} {
      if {$track + $reach > $x0} {
        if {$track - $reach > $left} {
          puts $file [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {double($left) / $dbu}] \
            [expr {double($y0) / $dbu}] [expr {double($track - $reach) / $dbu}] [expr {double($y1) / $dbu}]]
        }
        set left [expr {max($left, $track + $reach)}]
        incr cuts
      }
      incr track $track_pitch
    }
    if {$left < $x1} {
      puts $file [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {double($left) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    continue
  }
  if {$obstruction && $current eq $supply_layer} {
    continue
  }
  puts $file $line
}
close $file
file delete $raw
puts "views: $cuts reserved $reserved_layer track cuts in the abstract's obstruction"
