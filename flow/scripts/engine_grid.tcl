add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps, supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 1.296 -offset 0.648

# thin straps between the pairs double the rail via stacks under the logic. they stay between the memory
# columns' halos, because a thin strap with no rail below ends on a bar via to M6 with no M5 enclosure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set pitch 1.296
set halo [lindex $::env(MACRO_ROWS_HALO_X) 0]
set first [expr {ceil((($west_edge - [$core xMin]) / double($dbu) + $halo) / $pitch) * $pitch}]
set last [expr {(($east_edge - [$core xMin]) / double($dbu) - $halo - 0.312)}]
set count [expr {int(floor(($last - $first) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.264 -pitch $pitch -offset $first -number_of_straps $count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.16 -pitch 1.8 -offset 0.9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# memories take the M5 straps that cross their M4 rails
define_pdn_grid -name memories -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
