add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps, supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 strap pairs centred on every third boundary of the global router's 0.57 um cell columns, on M5 tracks, as in
# the base engine's grid (runs, Engine straps)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set gcell 0.57
set pitch [expr {3 * $gcell}]
set pair_centre [expr {ceil(($core_x + 0.144) / $pitch) * $pitch}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch $pitch -offset [expr {$pair_centre - 0.144 - $core_x}] \
  -snap_to_grid

# Thin straps in the middle cell column of each pitch, in every gap between two memory columns, one track clear
# of the halos, because a thin strap with no rail below ends on a bar via to M6 with no M5 enclosure.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
}
set halo [lindex $::env(MACRO_ROWS_HALO_X) 0]
set edges [lsort -integer [dict keys $columns]]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set west_limit [expr {[dict get $columns $west] / double($dbu) + $halo + 0.048}]
  set east_limit [expr {$east / double($dbu) - $halo - 0.048}]
  set thin_centre [expr {ceil(($west_limit + 0.144 - 1.5 * $gcell) / $pitch) * $pitch + 1.5 * $gcell}]
  set count [expr {int(floor(($east_limit - $thin_centre - 0.144) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.264 -pitch $pitch \
    -offset [expr {$thin_centre - 0.144 - $core_x}] -number_of_straps $count -snap_to_grid
}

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
