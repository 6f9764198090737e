# libraries of one corner
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}

# netlists, block first
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(OWN_TOP)

# block copies
set block_copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(OWN_BLOCK)} {
    lappend block_copies $cell
  }
}
if {![llength $block_copies]} {
  error "no instance of $::env(OWN_BLOCK) in $::env(OWN_TOP)"
}

proc read_parasitics {copies} {
  read_spef $::env(OWN_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(OWN_BLOCK_SPEF)
  }
}
read_parasitics $block_copies

# mode constraints, tree built
set ::env(SIGNOFF_MODE) $::env(OWN_MODE)
set ::clock_tree_built 1
source $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# repeat the 10% memory derate of the block constraints, which the top constraints do not carry
foreach cell $::env(OWN_MEMORIES) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
}

# read the parasitics again, because a port load set after them is timed wrongly
read_parasitics $block_copies
