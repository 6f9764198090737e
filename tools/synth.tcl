# slow corner, RVT and LVT, memories last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*]] 0]
  }
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Flops are mapped only to cells that have a scan twin, since the layout
# swaps every flop for one; scan flops and latches are left out as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_thread_count $env(SYNTH_THREADS)

# Each constant output gets a tie cell of its own. Shared, one net ran along
# the north edge to 30 ports and broke the slew limit.
set_tie_cells -per_port

read_rtl -top $env(SYNTH_TOP) -ignore_assertions {*}$env(SYNTH_FILES)
foreach module $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

# registers as the RTL names them, for the sign-off's RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred and instantiated clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $env(SYNTH_OUT)/stages
write_netlist $env(SYNTH_OUT)/netlist.v
write_hints $env(SYNTH_OUT)/hints
write_register_record $env(SYNTH_OUT)/registers.tsv

# reports
report_results > $env(SYNTH_OUT)/results.txt
report_cell_usage > $env(SYNTH_OUT)/cells.txt
report_checks -path_count 20 > $env(SYNTH_OUT)/paths.txt
