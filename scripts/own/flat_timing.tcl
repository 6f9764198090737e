source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(OWN_OUT)
file mkdir $out
set figures [open $out/figures.txt w]

# worst paths
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "no $side path is timed"
  }
  set worst [lindex $ends 0]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $figures "${side}_slack [get_property $worst slack] $start $end"
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/$side.rpt
}

# mean clock arrival at each register
set register_clock [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    incr unclocked
    continue
  }
  dict set register_clock $cell [list $clock [expr {($early + $late) / 2.0}]]
}
puts $figures "registers [expr {[dict size $register_clock] + $unclocked}]"
puts $figures "unclocked_registers $unclocked"

proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::register_clock $name]} {
      lappend found $name
    }
  }
  return $found
}

# register pairs across block ports
set pairs [open $out/boundary.tsv w]
puts $pairs "copy\tpin\toutside\tinside\toutside_ps\tinside_ps"
set count 0
foreach copy $block_copies {
  foreach pin [get_pins -of_objects $copy] {
    set port [get_property $pin lib_pin_name]
    if {$port in $::env(OWN_BLOCK_CLOCKS)} {
      continue
    }
    set before [registers_of [get_fanin -to $pin -flat -startpoints_only -only_cells]]
    set after [registers_of [get_fanout -from $pin -flat -endpoints_only -only_cells]]
    if {[get_property $pin direction] eq "input"} {
      set outside $before
      set inside $after
    } else {
      set outside $after
      set inside $before
    }
    foreach top_register $outside {
      foreach block_register $inside {
        puts $pairs [join [list [get_full_name $copy] $port $top_register $block_register \
          [lindex [dict get $register_clock $top_register] 1] [lindex [dict get $register_clock $block_register] 1]] \t]
        incr count
      }
    }
  }
}
close $pairs
puts $figures "boundary_pairs $count"
close $figures
