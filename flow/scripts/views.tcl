set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# corner libraries, memories last
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# drop the driving cells, because the clock driver would count into every
# arc of the model
file mkdir $::env(VIEW_DIR)
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set view_sdc $::env(VIEW_DIR)/${design}_views.sdc
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $copy $line
  }
}
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Both levels' models keep the block's derates (VIEW_DERATE keep), because a model's setup and hold arcs take no
# derate at the level that reads it. Its delay arcs are written without, and that level derates them as any cell's.
if {$::env(VIEW_DERATE) eq "none"} {
  unset_timing_derate
}
set_clock_latency -source 0 [all_clocks]

set stem $::env(VIEW_DIR)/${design}_[string tolower $corner]
write_timing_model -library_name ${design}_[string tolower $corner] $stem.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
report_checks -path_delay min_max -format end > $stem.paths.txt

# port register latency for the top to balance against
# it is written for a few slews, because it grows about 7 ps for each 20 ps of clock slew at the slow corner
source [file join [file dirname [info script]] edge_registers.tcl]
set registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(clk|scan_)} [$bterm getName]]} {
    continue
  }
  set way [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
  lappend registers {*}[edge_registers $net $way 3]
}
set registers [lsort -unique $registers]
set latencies {}
foreach slew {0 20 40 80} {
  set_input_transition $slew [get_ports clk]
  lappend latencies $slew [format "%.1f" [mean_clock_arrival $registers]]
}
set clock_file [open $stem.clock w]
puts $clock_file "port_register_latency $latencies"
close $clock_file
