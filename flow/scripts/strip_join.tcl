# repair puts new buffers at the pins they serve, on an engine's edge, and the legalizer would push them out of
# the strip onto the row above it. any cell at or below a strip joins that strip's group before legalizing.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && [$cell yMin] < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  utl::report "[$group getName]: $joined new cells joined the strip"
}
