read_db $::env(FROZEN_DB)
set block [ord::get_db_block]

set base [dict create]
set cell_file [open $::env(FROZEN_CELLS)]
foreach line [split [read -nonewline $cell_file] \n] {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $cell_file

# every cell of the base, fill included, with its master, place and orientation
set added {}
set removed {}
set changed {}
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base $name]} {
    lappend added $name
  } elseif {[dict get $base $name] ne $state} {
    lappend changed "$name: [dict get $base $name] -> $state"
  }
}
dict for {name state} $base {
  if {![dict exists $seen $name]} {
    lappend removed $name
  }
}

# nets whose wires differ from the base, a figure only, since every metal layer is new
set wire_file [open $::env(FROZEN_WIRES)]
set rewired {}
foreach line [split [read -nonewline $wire_file] \n] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    lappend rewired [lindex $line 0]
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set shape none
  } else {
    set box [$wire getBBox]
    set shape [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$shape ne [lrange $line 1 end]} {
    lappend rewired [lindex $line 0]
  }
}
close $wire_file

set report [open $::env(FROZEN_REPORT) w]
puts $report "cells_base [dict size $base] cells_final [dict size $seen]"
puts $report "cells_added [llength $added] cells_removed [llength $removed] cells_changed [llength $changed]"
puts $report "base_nets_rewired [llength $rewired] [lrange $rewired 0 39]"
foreach name [lrange $added 0 19] {
  puts $report "added $name"
}
foreach name [lrange $removed 0 19] {
  puts $report "removed $name"
}
foreach line [lrange $changed 0 19] {
  puts $report "changed $line"
}
close $report
puts [exec cat $::env(FROZEN_REPORT)]
if {[llength $added] + [llength $removed] + [llength $changed]} {
  error "the final database differs from the base in its cells"
}
