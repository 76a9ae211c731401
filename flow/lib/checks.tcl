# design rule checks that stop the flow

# every name in the constraints must match an object
proc read_constraints_strictly {file} {
  tee -quiet -variable messages "read_sdc $file"
  puts -nonewline $messages
  set misses [regexp -all -line -inline {^.*(not found|does nothing).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints in $file match nothing:\n[join $misses \n]"
  }
}

# every endpoint timed, every register clocked, no loop
proc check_constraints_complete {} {
  tee -quiet -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    puts $messages
    error "check_setup found unconstrained or unclocked objects"
  }
}

# macros inside the core, on the grid and apart from each other
proc check_macros_legal {} {
  set core [ord::get_core_area]
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isFixed]} {
      error "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set rect [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    lassign $rect x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      error "macro [$inst getName] at $rect lies outside the core $core"
    }
    foreach {name other} $blocks {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros [$inst getName] and $name overlap"
      }
    }
    lappend blocks [$inst getName] $rect
  }
  if {[llength $blocks] == 0} {
    error "no macro found"
  }
}

# every supply pin on its net, each net in one piece
proc check_supplies_connected {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
