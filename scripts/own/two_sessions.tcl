foreach library $::env(OWN_LIBS) {
  read_liberty $library
}

set out $::env(OWN_OUT)
file mkdir [file dirname $out]
set copy $::env(OWN_COPY)
set instance $::env(OWN_INSTANCE)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# the block alone under one instance, or the top with the copy renamed
read_verilog $::env(OWN_BLOCK_NETLIST)
if {$::env(OWN_FORM) eq "block"} {
  set ports {}
  set declarations {}
  foreach {line direction width name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} \
      [read_text $::env(OWN_BLOCK_NETLIST)]] {
    lappend ports $name
    lappend declarations "  $direction $width $name;"
  }
  set connections [join [lmap port $ports {string cat ".$port" "($port)"}] ", "]
  write_text $out.v "module wrapper ([join $ports {, }]);\n[join $declarations \n]\n  $::env(OWN_BLOCK) \\$instance  ($connections);\nendmodule\n"
  read_verilog $out.v
  link_design wrapper
  set spef_files [list $::env(OWN_BLOCK_SPEF) $instance]
  set sdc $::env(OWN_BLOCK_SDC)
} else {
  set escaped [string map {[ \\[ ] \\] . \\.} $copy]
  write_text $out.v [string map [list "\\$copy " "\\$instance "] [read_text $::env(OWN_TOP_NETLIST)]]
  write_text $out.spef [string map [list $escaped [string map {[ \\[ ] \\] . \\.} $instance]] \
    [read_text $::env(OWN_TOP_SPEF)]]
  read_verilog $out.v
  link_design $::env(OWN_TOP)
  set spef_files [list $out.spef {}]
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(OWN_BLOCK)} {
      lappend spef_files $::env(OWN_BLOCK_SPEF) [get_full_name $cell]
    }
  }
  set sdc $::env(OWN_TOP_SDC)
}
if {![llength [get_cells -quiet $instance]]} {
  error "no instance $instance"
}

proc read_parasitics {files} {
  foreach {file path} $files {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics $spef_files

# mode constraints, tree built
set ::env(SIGNOFF_MODE) $::env(OWN_MODE)
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
if {$::env(OWN_FORM) ne "block"} {
  foreach cell $::env(OWN_MEMORIES) {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
  }
}
read_parasitics $spef_files

# one path and the arcs of its adders
set from [get_cells $instance/$::env(OWN_FROM)]
set to [get_pins $instance/$::env(OWN_TO)]
if {![llength $from] || ![llength $to]} {
  error "path ends not found under $instance"
}
report_checks -path_delay max -from $from -to $to -format full -fields {slew cap input_pin} -digits 1 > $out.path.rpt
set arcs [open $out.arcs.rpt w]
foreach adder $::env(OWN_CELLS) {
  foreach pin {A B CI} {
    with_output_to_variable text {
      report_dcalc -from [get_pins $instance/$adder/$pin] -to [get_pins $instance/$adder/CON] -max -digits 2
    }
    puts $arcs "$adder $pin to CON\n$text"
  }
}
close $arcs
set paths [find_timing_paths -path_delay max -from $from -to $to]
if {![llength $paths]} {
  error "no timed path to $::env(OWN_TO)"
}
puts "two_sessions $::env(OWN_FORM) $instance slack [format %.1f [get_property [lindex $paths 0] slack]]"
