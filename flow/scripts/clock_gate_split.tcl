# The tree builder leaves a gated net as it is, so a clock gate drives its registers over a bare wire. A gate
# whose registers the placer spread apart gets a twin beside the far ones, on the same clock, enable and test
# enable, so that each wire stays short. Its clock pin is a sink of the tree like the gate's own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]

# half-perimeter of the registers' places
proc gate_span {places} {
  set xs [lsort -integer [lmap place $places {lindex $place 1}]]
  set ys [lsort -integer [lmap place $places {lindex $place 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# two groups, cut at the widest gap along the longer side
proc gate_cut {places} {
  set xs [lsort -integer [lmap place $places {lindex $place 1}]]
  set ys [lsort -integer [lmap place $places {lindex $place 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $places]
  set best 1
  set widest -1
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set gap [expr {[lindex $sorted $k $index] - [lindex $sorted [expr {$k - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set best $k
    }
  }
  return [list [lrange $sorted 0 [expr {$best - 1}]] [lrange $sorted $best end]]
}

proc gate_groups {places limit} {
  if {[llength $places] < 2 || [gate_span $places] <= $limit} {
    return [list $places]
  }
  set result {}
  foreach part [gate_cut $places] {
    lappend result {*}[gate_groups $part $limit]
  }
  return $result
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}

set twins 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set places {}
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      set places {}
      break
    }
    lappend places [list $iterm {*}[$inst getLocation]]
  }
  set parts [gate_groups $places $span_limit]
  if {[llength $parts] < 2} {
    continue
  }
  set whole [expr {[gate_span $places] / double($dbu)}]

  # the gate keeps the group nearest it
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set nearest_distance -1
  for {set k 0} {$k < [llength $parts]} {incr k} {
    foreach place [lindex $parts $k] {
      set distance [expr {abs([lindex $place 1] - $gate_x) + abs([lindex $place 2] - $gate_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $k
        set nearest_distance $distance
      }
    }
  }

  set number 0
  for {set k 0} {$k < [llength $parts]} {incr k} {
    if {$k == $nearest} {
      continue
    }
    set part [lindex $parts $k]
    set name "[$gate getName]_twin_$number"
    set twin [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach place $part {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x [lindex $place 1]
      incr sum_y [lindex $place 2]
    }
    $twin setOrient [$gate getOrient]
    $twin setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $twin setPlacementStatus PLACED
    utl::report [format "Clock gate %s spans %.1f um: a twin takes %d of its %d registers" [$gate getName] $whole \
      [llength $part] [llength $places]]
    incr number
    incr twins
  }
}
utl::report "Clock gates split: $twins twins for registers spread over more than $::env(CLOCK_GATE_SPAN) um"
