set corner $::env(TIMING_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# one corner a session, as sign-off times it, because with both corners loaded the port budgets' reference register
# is the one nearest the mean at both, which read the engine's worst hold 1.3 ps looser than its own corner does
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(TIMING_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# The constraints come after the parasitics, because port budgets count from the register nearest the mean clock
# arrival on the extracted wires. The loads that they set need the parasitics again.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%s setup_worst_slack %.2f hold_worst_slack %.2f" $corner [worst_slack -max] [worst_slack -min]]
close $report

# the engine branch, where the level has one
if {[[ord::get_db_block] findInst clkbuf_engines] ne "NULL"} {
  source [file join [file dirname [info script]] engine_clocks.tcl]
  set branch [open [file rootname $::env(TIMING_REPORT)]_branch.rpt w]
  report_branch_corner [ord::get_db_block] [engine_clock_table] $branch
  close $branch
}
report_checks -path_delay min -format full_clock_expanded >> $::env(TIMING_REPORT)
report_checks -path_delay max -format full_clock_expanded >> $::env(TIMING_REPORT)
