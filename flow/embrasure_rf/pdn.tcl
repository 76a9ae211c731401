add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $m6_strap width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset

# M7 straps sit midway between two reserved tracks, with VSS half a pitch after VDD; the offset
# counts to the centre line of the first strap
# the generator trims a strap at the top M8 strap, which leaves the V7 cuts there without end
# enclosure (V7.M7.EN.1), so the straps are drawn to the die edge and cut back to the core below
lassign $m7_strap width pitch
set centre [expr {$reserved_offset + $reserved_pitch / 2}]
set first [expr {$centre + $reserved_pitch * ceil(($core_x0 + $width - $centre) / $reserved_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
  -offset [format %.3f [expr {$first - $core_x0}]] -starts_with POWER -extend_to_boundary

# M8 straps lie over the M6 straps of their own net, so that V7 stacks on V6 and no current runs
# along the thin M7 straps; M6 begins with VSS, so VDD lies half an M6 pitch above the offset
lassign $m6_strap m6_width m6_pitch m6_offset
lassign $m8_strap width pitch
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -spacing [expr {$m6_pitch / 2 - $width}] \
  -offset [expr {$m6_offset + $m6_pitch / 2}] -starts_with POWER

# M9 straps spread evenly over the core width, so both nets have a pin near each side edge
lassign $m9_strap width pitch
set core_width [expr {$core_x1 - $core_x0}]
set count [expr {int(($core_width - $width) / ($pitch / 2)) + 1}]
set offset [expr {($core_width - ($count - 1) * $pitch / 2) / 2}]
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset [format %.3f $offset]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro supply pins on M4 meet the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M7 straps end at the core edge, so the abstract carries supply pins on M9 alone
set core_db [$block_db getCoreArea]
set m7_db [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
  foreach swire [[$block_db findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7_db} {
        continue
      }
      set y0 [expr {max([$box yMin], [$core_db yMin])}]
      set y1 [expr {min([$box yMax], [$core_db yMax])}]
      odb::dbSBox_create $swire $m7_db [$box xMin] $y0 [$box xMax] $y1 [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
  foreach bterm [[$block_db findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7_db} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
