# The stage's constraints count port budgets from the register that the clock tree stage found nearest the mean
# clock arrival on estimated wires. Sign-off picks it on the extracted layout, so the constraints are read again
# here, and the parasitics after them, before the flow's final figures are taken.
set ::clock_tree_built 1
source $::env(HSE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s setup_worst_slack %.2f hold_worst_slack %.2f" $corner \
    [worst_slack -scene $corner -max] [worst_slack -scene $corner -min]]
}
close $report
report_checks -path_delay min -scene fast -format full_clock_expanded >> $::env(REPORTS_DIR)/6_final_timing.rpt
