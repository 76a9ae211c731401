# scan flop of each plain flop, same drive; a flop with Q gets an inverter behind QN
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive tail]} {
    return [list SDF${edge}${drive}_$tail 0 $tail]
  }
  if {[regexp {^DFF([HL])Q(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive tail]} {
    return [list SDF${edge}${drive}_$tail 1 $tail]
  }
  return {}
}

proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan: no net $scan_enable"
  }
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    lassign $twin twin_name invert tail
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      error "scan: no cell $twin_name"
    }

    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set out_pin [expr {$invert ? "Q" : "QN"}]
    set out_net [[$inst findITerm $out_pin] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin_master $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    [$flop findITerm SE] connect $enable_net
    if {$invert} {
      set inverted [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_$tail] ${name}_q]
      [$inverter findITerm A] connect $inverted
      if {$out_net ne "NULL"} {
        [$inverter findITerm Y] connect $out_net
      }
    } elseif {$out_net ne "NULL"} {
      [$flop findITerm QN] connect $out_net
    }
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
}

# output net of a flop, made if the flop drives nothing
proc flop_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# chains by location: half of the flops on each side, bands by height, each band out along its lower
# half and back along its upper half, so that a chain starts and ends at its own side edge
proc stitch_scan_chains {chains buffer_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set sides [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
  set per_side [expr {$chains / 2}]
  set buffer_master [$db findMaster $buffer_name]

  set stale {}
  set chain 0
  foreach side_flops $sides direction {increasing decreasing} {
    set side_flops [lsort -integer -index 2 $side_flops]
    set count [llength $side_flops]
    for {set band 0} {$band < $per_side} {incr band} {
      set first [expr {$band * $count / $per_side}]
      set last [expr {($band + 1) * $count / $per_side - 1}]
      set members [lrange $side_flops $first $last]
      set middle [expr {[llength $members] / 2}]
      set back [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
      set order [concat \
        [lsort -integer -$direction -index 1 [lrange $members 0 [expr {$middle - 1}]]] \
        [lsort -integer -$back -index 1 [lrange $members $middle end]]]

      set previous [port_net "scan_in\[$chain\]"]
      foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [flop_output_net $flop]
      }

      # the scan output gets its own buffer in place of the tie
      set out_net [port_net "scan_out\[$chain\]"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend stale [[$iterm getInst] getName]
          $iterm disconnect
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      puts "scan: chain $chain of [llength $order] flops"
      incr chain
    }
  }

  # the ties behind the old scan outputs
  while {[llength $stale] > 0} {
    set inst [$block findInst [lindex $stale 0]]
    set stale [lrange $stale 1 end]
    if {$inst eq "NULL"} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      } else {
        lappend inputs $net
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend stale [[$iterm getInst] getName]
        }
      }
    }
  }
}
