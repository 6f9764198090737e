set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories by instance name
set listed $::env(MACRO_NAMES)
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {$master ni $listed} {
    utl::error FLW 901 "macro [$inst getName] is a $master, which the macro list does not hold"
  }
  set name [$inst getName]
  if {[regexp {u_ctx\.} $name]} {
    dict set memories line $inst
  } elseif {[regexp {u_obuf\.} $name]} {
    dict set memories out $inst
  } elseif {[regexp {u_cdf\..*\\?\[(\d)\\?\]} $name -> bank]} {
    dict set memories bank$bank $inst
  } else {
    utl::error FLW 902 "memory [$inst getName] belongs to no known unit"
  }
}
foreach role {line out bank0 bank1 bank2 bank3} {
  if {![dict exists $memories $role]} {
    utl::error FLW 903 "no memory found for $role"
  }
}

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set width [expr {[[[dict get $memories line] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[dict get $memories line] getMaster] getHeight] / double($dbu)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# stacked memories share one 2 um halo, kept on the pin grid
set gap 2.016
set halo 2.0
set channel 1.404

# M4 pins land on their tracks when a row starts on a multiple of 48 nm
proc on_pin_grid {y} {
  return [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
}

# Three columns of two. The CDF banks face each other across the adaptation logic, the west column mirrored, and
# the line and output buffers stand on the east edge with their pins facing the context builder and range coder.
# The second column is placed so that the cells between the bank columns' channels span CDF_CHANNEL_WIDTH.
set west_x $core_x1
set middle_x [expr {$core_x1 + $width + 2 * ($halo + $channel) + $::env(CDF_CHANNEL_WIDTH)}]
set middle_x [expr {$core_x1 + ceil(($middle_x - $core_x1) / $site - 1e-6) * $site}]
set east_x [expr {$core_x2 - $width}]
set row 0
foreach {west middle east} {bank1 bank3 out bank0 bank2 line} {
  set y [on_pin_grid [expr {$core_y1 + $row * ($height + $gap)}]]
  place_macro -macro_name [[dict get $memories $west] getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [[dict get $memories $middle] getName] -location [list $middle_x $y] -orientation R0
  place_macro -macro_name [[dict get $memories $east] getName] -location [list $east_x $y] -orientation R0
  incr row
}

# channels in front of the pins, five hold buffers wide
dict for {role inst} $memories {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + int($halo * $dbu)}]
    set x2 [expr {$x1 + int($channel * $dbu)}]
  } else {
    set x2 [expr {[$box xMin] - int($halo * $dbu)}]
    set x1 [expr {$x2 - int($channel * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
utl::report [format "Memory columns at x = %.3f (MY), %.3f and %.3f um (R0)" $west_x $middle_x $east_x]
