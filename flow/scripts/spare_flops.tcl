# the flow sources its hooks inside a procedure, so the table that the procedure below reads is made global
global stretches

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]

proc boxes {objects} {
  set result {}
  foreach box $objects {
    lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $result
}

# free stretches of each row, sorted by height
proc free_stretches {block obstacles} {
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$oy1 >= $y2 || $oy2 <= $y1} {
        continue
      }
      set left {}
      foreach stretch $free {
        lassign $stretch x1 x2
        if {$ox2 <= $x1 || $ox1 >= $x2} {
          lappend left $stretch
          continue
        }
        if {$ox1 > $x1} {
          lappend left [list $x1 $ox1]
        }
        if {$ox2 < $x2} {
          lappend left [list $ox2 $x2]
        }
      }
      set free $left
    }
    foreach stretch $free {
      lappend stretches [list $y1 $y2 {*}$stretch $row]
    }
  }
  return [lsort -integer -index 0 $stretches]
}

# Rows are cut around the macros by their halos already, and blockages (the hold buffer channels in front of the
# memories) are taken out of them. Placement regions (the registers facing each engine) count as standard-cell
# area, but no spare is put in one, so that none takes room that those cells were given.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set regions {}
foreach region [$block getRegions] {
  lappend regions {*}[$region getBoundaries]
}
set area_stretches [free_stretches $block [boxes $blockages]]
set stretches [free_stretches $block [boxes [concat $blockages $regions]]]

# Stretches of adjacent rows that start and end within 2 um of each other join into one area. A join keeps the
# narrower span, so the gaps between stacked memories, which have no channel blockage, don't widen it.
set tolerance [expr {2 * $dbu}]
set areas {}
foreach stretch $area_stretches {
  lassign $stretch y1 y2 x1 x2
  set joined 0
  for {set index 0} {$index < [llength $areas]} {incr index} {
    lassign [lindex $areas $index] ax1 ay1 ax2 ay2
    if {$ay2 == $y1 && abs($ax1 - $x1) <= $tolerance && abs($ax2 - $x2) <= $tolerance} {
      lset areas $index [list [expr {max($ax1, $x1)}] $ay1 [expr {min($ax2, $x2)}] $y2]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend areas [list $x1 $y1 $x2 $y2]
  }
}

# groups on the pitch over each area, slivers of under a quarter of a pitch square left out
set sites {}
set standard_area 0.0
foreach area $areas {
  lassign $area x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {$width * $height < $pitch * $pitch / 4} {
    continue
  }
  set standard_area [expr {$standard_area + double($width) * $height / $dbu / $dbu}]
  set columns [expr {max(1, round($width / $pitch))}]
  set lines [expr {max(1, round($height / $pitch))}]
  utl::report [format "Spare area %.1f %.1f %.1f %.1f um: %d x %d groups" [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $columns $lines]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list [expr {$x1 + ($column + 0.5) * $width / $columns}] \
        [expr {$y1 + ($line + 0.5) * $height / $lines}]]
    }
  }
}
if {![llength $sites]} {
  utl::error FLW 961 "no standard-cell area for spare cells"
}

# numbered west to east, south to north, a line being the sites within half a pitch of its first
set sites [lsort -real -index 1 $sites]
set ordered {}
while {[llength $sites]} {
  set base [lindex $sites 0 1]
  set line {}
  set rest {}
  foreach site $sites {
    if {[lindex $site 1] - $base < $pitch / 2} {
      lappend line $site
    } else {
      lappend rest $site
    }
  }
  lappend ordered {*}[lsort -real -index 0 $line]
  set sites $rest
}

# the row stretch nearest a point
proc nearest_stretch {x y} {
  set best {}
  set best_distance -1
  foreach stretch $::stretches {
    lassign $stretch y1 y2 x1 x2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set distance [expr {$dx + abs(($y1 + $y2) / 2.0 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $stretch
      set best_distance $distance
    }
  }
  return $best
}

foreach port {clk scan_en} {
  if {[$block findBTerm $port] eq "NULL" || [[$block findBTerm $port] getNet] eq "NULL"} {
    utl::error FLW 962 "no net on port $port for the spare flops"
  }
}
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set gate_master [$db findMaster ICGx1_ASAP7_75t_R]
set low_master [$db findMaster TIELOx1_ASAP7_75t_R]
set high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
foreach master [list $flop_master $gate_master $low_master $high_master] {
  if {$master eq "NULL"} {
    utl::error FLW 966 "a cell of the spare flop's group is missing from the libraries"
  }
}

# Each group's scan flop and its ties come before the chains are stitched, so that the flop is stitched by location
# like any other. The flop is clocked through a clock gate of its own, held enabled by a tie-high and with its test
# enable on scan_en, so that it sits at the depth of the gated leaves and the tree needs no branch of its own to
# reach it. Neither the flop nor the gate is dont_touch, or the tree builder stops on it. All four cells are held in
# place through global placement and freed again before legalization.
set group 0
foreach site $ordered {
  incr group
  set prefix [format spare_%02d $group]
  lassign $site x y
  lassign [nearest_stretch $x $y] row_y1 row_y2 stretch_x1 stretch_x2 row
  set site_width [[$row getSite] getWidth]
  set origin [$row getOrigin]
  set width 0
  foreach master [list $high_master $gate_master $flop_master $low_master] {
    incr width [$master getWidth]
  }
  set x [expr {min(max($x - $width / 2, $stretch_x1), $stretch_x2 - $width)}]
  set x [expr {[lindex $origin 0] + int(($x - [lindex $origin 0]) / $site_width) * $site_width}]

  set low_tie [odb::dbInst_create $block $low_master ${prefix}_tielo]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$low_tie findITerm L] connect $low
  $low_tie setDoNotTouch 1

  set high_tie [odb::dbInst_create $block $high_master ${prefix}_enable]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$high_tie findITerm H] connect $high
  $high_tie setDoNotTouch 1

  set gate [odb::dbInst_create $block $gate_master ${prefix}_gate]
  set gated_clock [odb::dbNet_create $block ${prefix}_clock]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $high
  [$gate findITerm SE] connect $scan_enable_net
  [$gate findITerm GCLK] connect $gated_clock

  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  [$flop findITerm CLK] connect $gated_clock
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $scan_enable_net

  foreach inst [list $high_tie $gate $flop $low_tie] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y1
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
utl::report [format "Spare cells: %d groups on a %.1f um pitch over %.0f um2 of standard-cell area" $group \
  $::env(SPARE_PITCH) $standard_area]
