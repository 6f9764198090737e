source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# margins wider than the route stage's, so that a layout that sign-off passes comes out unchanged
set ::routed_hold_margin $::env(ECO_HOLD_MARGIN)
if {[info exists ::env(ECO_CLOCK_TOLERANCE)]} {
  set ::env(ENGINE_CLOCK_TOLERANCE) $::env(ECO_CLOCK_TOLERANCE)
}
source [file join [file dirname [info script]] repair_routed.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
