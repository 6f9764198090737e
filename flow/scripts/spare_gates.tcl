set block [ord::get_db_block]
set db [ord::get_db]

# kind, cell and count of each group's gates
set content {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  delay HB1xp67_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# Each group forms around the scan flop and tie-low that were placed before the chains were stitched. The gates
# are set in the two rows above the flop, no wider than two flops, and the legalizer then moves them only as far
# as the cells already there require. Above, because the lowest groups of the top sit on the edge of the strips
# that the registers facing the engines are held to.
set groups 0
foreach flop [$block getInsts] {
  if {![regexp {^(spare_\d\d)_flop$} [$flop getName] -> prefix]} {
    continue
  }
  set tie [$block findInst ${prefix}_tielo]
  if {$tie eq "NULL"} {
    utl::error FLW 963 "$prefix has a scan flop but no tie-low"
  }
  set low [[$tie findITerm L] getNet]
  set box [$flop getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set start [$box xMin]
  set x $start
  set y [expr {[$box yMin] + $row_height}]
  set orients [list [expr {[$flop getOrient] eq "R0" ? "MX" : "R0"}] [$flop getOrient]]
  set line 0
  foreach {kind cell count} $content {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 964 "no cell $cell for spare $kind"
    }
    for {set number 1} {$number <= $count} {incr number} {
      set name ${prefix}_$kind[expr {$count > 1 ? "_$number" : ""}]
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$x + [$master getWidth] > $start + [[$flop getMaster] getWidth] * 2} {
        set x $start
        set y [expr {$y + $row_height}]
        incr line
      }
      $inst setOrient [lindex $orients [expr {$line % 2}]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set x [expr {$x + [$master getWidth]}]
    }
  }
  foreach name {flop tielo enable gate} {
    set inst [$block findInst ${prefix}_$name]
    if {$inst eq "NULL"} {
      utl::error FLW 967 "$prefix has no $name"
    }
    $inst setPlacementStatus PLACED
  }
  incr groups
}
if {!$groups} {
  utl::error FLW 965 "no spare scan flop to gather a group around"
}

# The kit's clock gate holds its falling-edge arc under a condition that a tied enable makes true, and a timer that
# then drops the unconditional arc passes no rising edge to the flop. Its scan link would go untimed and get no hold
# repair, so the flow stops unless every spare flop's scan input is timed against the clock.
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d\d_flop$} [$inst getName]]} {
    continue
  }
  if {![llength [find_timing_paths -to [get_pins [$inst getName]/SI] -path_delay min]]} {
    utl::error FLW 968 "[$inst getName] gets no clock edge through its gate, so its scan input is not timed"
  }
}
utl::report "Spare gates added to $groups groups"
