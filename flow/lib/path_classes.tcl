# setup endpoints of a routed layout at the slow corner, sorted into the classes of a list. Every failing
# endpoint must fall into a class, or the run fails.
source flow/lib/flow.tcl
source flow/embrasure_rf/setup.tcl

set def $::env(CLASS_DEF)
set spef $::env(CLASS_SPEF)
set sdc $::env(CLASS_SDC)
set class_file $::env(CLASS_LIST)
set out $::env(CLASS_OUT)
set slow [lindex [dict keys $::liberty_files] 0]

foreach file [dict get $::liberty_files $slow] {
  read_liberty $file
}
foreach file $::lef_files {
  read_lef $file
}
read_def $def
# the extractor may write another hierarchy divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc

proc find_pins {pattern direction} {
  lassign [split $pattern :] kind name
  switch $kind {
    port { return [get_ports -filter "direction == $direction" $name] }
    pin { return [get_pins -hierarchical $name] }
    macro { return [get_cells -hierarchical -filter "ref_name == $name"] }
    default { error "path_classes: unknown kind '$kind' in '$pattern'" }
  }
}

proc endpoint_paths {args} {
  sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

file mkdir $out
set summary [open $out/classes.txt w]
set failing_total 0
set classified {}
set file [open $class_file]
set lines [split [string trim [read $file]] \n]
close $file

foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3} {
    error "path_classes: '$line' is not LABEL FROM TO"
  }
  lassign $line label from to
  set options {}
  if {$from ne "*"} {
    set pins [find_pins $from input]
    if {[llength $pins] == 0} {
      error "path_classes: $label: '$from' matches nothing"
    }
    lappend options -from $pins
  }
  if {$to ne "*"} {
    set pins [find_pins $to output]
    if {[llength $pins] == 0} {
      error "path_classes: $label: '$to' matches nothing"
    }
    lappend options -to $pins
  }
  set count 0
  set failing 0
  set worst ""
  foreach path [endpoint_paths {*}$options] {
    incr count
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      dict set classified [get_full_name [get_property $path endpoint]] $label
    }
  }
  if {$count == 0} {
    error "path_classes: $label has no path"
  }
  puts $summary [format "%-24s endpoints %6d  failing %4d  worst %8.1f ps" $label $count $failing $worst]
  report_checks -path_delay max {*}$options -fields {fanout} -digits 1 > $out/$label.rpt
}

# every failing endpoint in a class
set unclassified 0
foreach path [endpoint_paths -slack_max 0] {
  incr failing_total
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $classified $endpoint]} {
    incr unclassified
    puts $summary [format "unclassified %8.1f ps %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $endpoint]
  }
}
puts $summary [format "%-24s failing %4d  in no class %4d  worst %8.1f ps  tns %10.1f ps" all $failing_total \
  $unclassified [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary
puts [exec cat $out/classes.txt]
if {$unclassified > 0} {
  error "path_classes: $unclassified failing endpoints are in no class"
}
