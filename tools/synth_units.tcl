# cell and register counts of each unit at the first synthesis, with every module kept apart; the flow's netlist
# comes from synth.tcl, which flattens
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*]] 0]
  }
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_thread_count $env(SYNTH_THREADS)
set_tie_cells -per_port

read_rtl -top $env(SYNTH_TOP) -ignore_assertions {*}$env(SYNTH_FILES)
foreach module $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize
report_cell_usage > $env(SYNTH_OUT)/units.txt
