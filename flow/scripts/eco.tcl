source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] layout_state.tcl]
read_db $::env(ECO_SOURCE)/6_final.odb

# Steps that are tried and taken back make their cells and nets anew, out of the database's order, so the states
# are compared by name.
proc named_state {block} {
  lmap part [layout_state $block] {lsort -stride 2 -index 0 $part}
}
set start [named_state [ord::get_db_block]]

# the hold margin that sign-off's figure needs, so that a layout that sign-off passes comes out unchanged
set ::routed_hold_margin $::env(ECO_HOLD_MARGIN)
source [file join [file dirname [info script]] repair_routed.tcl]

# A round that changed no cell and no connection writes no database, and make copies the start's final files, so
# that the database after the round is the one that sign-off read.
file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/unchanged
if {[named_state [ord::get_db_block]] eq $start} {
  utl::report "ECO round: no change"
  close [open $::env(RESULTS_DIR)/unchanged w]
} else {
  utl::report "ECO round: the layout changed"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
