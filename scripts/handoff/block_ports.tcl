set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# the routed level at one corner, with its macros' models of that corner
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
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set reference [lindex [at_mean_arrival $clock] 3]
  with_output_to_variable arrival {report_arrival -digits 3 $reference}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival whole early late]} {
    error "no rising arrival of $clock at [get_full_name $reference] in: $arrival"
  }
  puts $file "$clock\t[format %.1f [mean_clock_arrival $clock]]\t[get_full_name $reference]\t[format %.1f $early]\t[format %.1f $late]"
}
close $file

source [file join [file dirname [info script]] port_groups.tcl]
set checks [dict get {SS setup FF hold} $corner]
write_port_slacks $::env(HANDOFF_OUT).slack $checks

# The model check reads the slacks without clock reconvergence pessimism removal. The timer credits the clock path
# that a launching register shares with the reference register, which depends on this layout's tree and which no
# model can carry.
if {![info exists ::sta_crpr_enabled]} {
  error "the timer has no sta_crpr_enabled, so its reconvergence credit cannot be switched off"
}
set ::sta_crpr_enabled 0
write_port_slacks $::env(HANDOFF_OUT).no_crpr.slack $checks
