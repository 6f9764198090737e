set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# the routed top at one corner, engines by their models of that corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The port budgets count from the register nearest the mean clock arrival. The timer takes its late arrival for
# data that it launches and its early one for data that it captures.
set file [open $::env(HANDOFF_OUT).latency w]
puts $file "clock\tmean_ps\tregister\tearly_ps\tlate_ps"
foreach clock {clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  with_output_to_variable arrival {report_arrival -digits 3 $reference}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival whole early late]} {
    error "no rising arrival of $clock at [get_full_name $reference] in: $arrival"
  }
  puts $file "$clock\t[format %.1f [mean_clock_arrival $clock]]\t[get_full_name $reference]\t[format %.1f $early]\t[format %.1f $late]"
}
close $file

source [file join [file dirname [info script]] port_groups.tcl]
write_port_slacks $::env(HANDOFF_OUT).slack [dict get {SS setup FF hold} $corner]
