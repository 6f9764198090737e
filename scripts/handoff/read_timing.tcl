set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set check ${design}_$mode
set failed 0

proc fail {message} {
  global check failed
  puts "FAIL $check: $message"
  incr failed
}

# the hand-off netlist and parasitics, on the slow corner's models
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Outputs that drive nothing (spare adder carries, unused memory bits) have no wire to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no count of unannotated drivers in: $annotation"
}
set unannotated {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                         [llength [get_ports -quiet -of_objects $net]])} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] connected drivers without parasitics from [file tail $::env(HANDOFF_SPEF)]:\
    [lrange $unannotated 0 4]"
}

# The constraints must stand alone: no file, variable or path of the machine that wrote them.
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
  {(^|[\s;\[])source\s} "sources a file"
  {\$(::)?env\(} "reads an environment variable"
  {(^|[\s\{\"])/(opt|work|var|tmp|home|usr|root)/} "names a path of this machine"
} {
  if {[regexp -line $pattern $text]} {
    fail "[file tail $sdc] $what"
  }
}

if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc] stops the timer: $message"
}

# every object that the constraints name must be in the netlist
set unmatched {}
set named 0
foreach {whole kind name} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
  incr named
  if {![llength [get_$kind -quiet $name]]} {
    lappend unmatched "$kind $name"
  }
}
if {!$named} {
  fail "[file tail $sdc] names no object"
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] objects that match nothing: [lrange $unmatched 0 5]"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  fail "[file tail $sdc] defines no clock"
}

# A memory's typical-only view reaches the block's timing model only through a port arc, and no port has one.
if {[info exists ::env(HANDOFF_MEMORY)] && $::env(HANDOFF_MEMORY) ne ""} {
  set memories [get_cells -quiet -filter "ref_name == $::env(HANDOFF_MEMORY)" *]
  set inputs [get_pins -quiet -of_objects $memories -filter "direction == input"]
  set outputs [get_pins -quiet -of_objects $memories -filter "direction == output"]
  if {![llength $memories] || ![llength $inputs] || ![llength $outputs]} {
    fail "no pins of $::env(HANDOFF_MEMORY) to trace"
  } else {
    set into [find_timing_paths -from [all_inputs -no_clocks] -through $inputs -unconstrained]
    set out_of [find_timing_paths -through $outputs -to [all_outputs] -unconstrained]
    if {[llength $into] || [llength $out_of]} {
      fail "a port reaches a memory's data pins ([llength $into] paths in, [llength $out_of] out)"
    } else {
      puts "PASS ${design}_memories: no port reaches the data pins of the [llength $memories] memories"
    }
  }
}

if {$failed} {
  error "$failed checks of $check failed"
}
puts "PASS $check: [file tail $sdc] read on [file tail $::env(HANDOFF_NETLIST)], $named objects named and all found,\
  clocks $clocks, every driver annotated"
