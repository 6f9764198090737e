source /opt/signoff/sdc.tcl

# outside sign-off, scan_en is left free so that repair sees the functional and shift paths in one pass
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set period [expr {$mode eq "shift" ? 10000 : 909}]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable
if {$mode eq "func"} {
    # capture is timed with scan_en low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift is timed with scan_en high
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan_en switches only between shift and capture, at the shift clock, so its paths get ten core cycles
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories have a typical view only, so their arcs take 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# engine ports get half the period, because both sides register them
set half_period [expr {$period / 2.0}]
set core [at_mean_arrival clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set inputs [delete_from_list [all_inputs -no_clocks] $scan_inputs]
set outputs [delete_from_list [all_outputs] $scan_outputs]
set_input_delay {*}$core -max $half_period $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $half_period $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chains cross the top unregistered, so the engine takes half of what the top's budget leaves
set top_scan_budget [expr {$mode eq "shift" ? 4000 : 500}]
set scan_delay [expr {$top_scan_budget + ($period - $top_scan_budget - 30) / 2.0}]
set_input_delay {*}$core -max $scan_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_delay $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
