set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# engines by slot number
set engines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] ni $::env(MACRO_NAMES)} {
    utl::error FLW 901 "macro [$inst getName] is a [$master getName], which the macro list does not hold"
  }
  if {![regexp {engine_slot\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
    utl::error FLW 904 "engine [$inst getName] has no slot number"
  }
  lappend engines [list $slot $inst]
}

# one column each, west to east, abutting, below the north band
set core [$block getCoreArea]
set x [expr {[$core xMin] / double($dbu)}]
set y [expr {[$core yMin] / double($dbu)}]
foreach entry [lsort -integer -index 0 $engines] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}
