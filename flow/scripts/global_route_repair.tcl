# the repair after global routing takes the same hold options as the one after the clock tree
source $::env(REPAIR_OPTIONS_TCL)
if {[info commands ::stage_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stage_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stage_repair_timing_helper {*}$::hold_repair_options {*}$args
  }
}
