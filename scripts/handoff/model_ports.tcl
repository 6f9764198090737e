set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)

# the block's timing model of one corner, in a chip of its own
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CHIP)

# the constraints must stand alone and name only what the chip has
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
  {(^|[\s;\[])source\s} "sources a file"
  {\$(::)?env\(} "reads an environment variable"
  {(^|[\s\{\"])/(opt|work|var|tmp|home|usr|root)/} "names a path of this machine"
  {get_pins|get_cells|get_nets} "names an object inside the block"
} {
  if {[regexp -line $pattern $text]} {
    error "[file tail $sdc] $what"
  }
}
read_sdc $sdc
set named 0
foreach {whole kind name} [regexp -all -inline {\[get_(ports|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
  foreach object $name {
    incr named
    if {![llength [get_$kind -quiet $object]]} {
      error "[file tail $sdc] names $kind $object, which the chip does not have"
    }
  }
}

# the derates that a chip-level run applies to the block as to any cell
if {$::env(HANDOFF_DERATE) ne ""} {
  lassign $::env(HANDOFF_DERATE) early late
  set_timing_derate -early $early
  set_timing_derate -late $late
}

source [file join [file dirname [info script]] port_groups.tcl]
write_port_slacks $::env(HANDOFF_OUT).slack [dict get {SS setup FF hold} $corner]
puts "PASS sdc_[file rootname [file tail $sdc]]_$corner: $named objects named, all found on the chip with\
  [file tail [lindex $::env(HANDOFF_LIBS) end]]"
