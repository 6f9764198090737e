source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# The route stage left hold and the engines' clocks within its own margins on its own extraction. The ECO acts
# only beyond the wider margins below, so a layout that sign-off passes comes out unchanged.
set ::routed_hold_margin $::env(ECO_HOLD_MARGIN)
if {[info exists ::env(ECO_CLOCK_TOLERANCE)]} {
  set ::env(ENGINE_CLOCK_TOLERANCE) $::env(ECO_CLOCK_TOLERANCE)
}
source [file join [file dirname [info script]] repair_routed.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
