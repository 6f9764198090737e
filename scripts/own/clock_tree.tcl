source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(OWN_OUT)
file mkdir $out

# mean rising arrival at a pin
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# registers by scope and kind
set copy_names [lmap copy $block_copies {get_full_name $copy}]
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [rise_arrival $pin]
  if {![llength $arrival]} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  set kind [expr {$master in $::env(OWN_MEMORIES) ? "memories" : "flops"}]
  set scope $::env(OWN_TOP)
  foreach copy $copy_names {
    if {[string first "$copy/" $name] == 0} {
      set scope $copy
      break
    }
  }
  dict lappend arrivals [list $scope [lindex $arrival 0] $kind] [lindex $arrival 1]
}

# arrivals against clock roots
set table [open $out/clock_tree.tsv w]
puts $table "scope\tclock\tsinks\troot_ps\tcount\tmin_ps\tmean_ps\tmax_ps"
dict for {key values} $arrivals {
  lassign $key scope clock kind
  if {$scope eq $::env(OWN_TOP)} {
    set root [rise_arrival [get_ports $clock]]
  } else {
    set root {}
    foreach port $::env(OWN_BLOCK_CLOCKS) {
      set root [rise_arrival [get_pins $scope/$port]]
      if {[llength $root]} {
        break
      }
    }
  }
  if {![llength $root]} {
    error "no arrival of $clock at the root of $scope"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  puts $table [join [list $scope $clock $kind [lindex $root 1] [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]] \t]
}
close $table

set figures [open $out/figures.txt w]
puts $figures "unclocked_registers $unclocked"
close $figures
