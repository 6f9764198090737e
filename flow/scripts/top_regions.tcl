set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] edge_registers.tcl]

# registers facing an engine are held to a strip of the band above it. the legalizer keeps other cells out of
# the strip, which leaves the engine's pin rows to these registers and their wires
set strip $::env(ENGINE_STRIP_HEIGHT)
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getType] ne "BLOCK"} {
    continue
  }
  set registers [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)]

  set box [$engine getBBox]
  set name [$engine getName]
  set region [odb::dbRegion_create $block "${name}_edge"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + int($strip * $dbu)}]
  set group [odb::dbGroup_create $region "${name}_edge"]
  foreach inst $registers {
    $group addInst $inst
  }
  utl::report "[llength $registers] registers facing $name held to a strip of $strip um above it"
}
