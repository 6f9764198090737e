source /opt/signoff/sdc.tcl

# outside sign-off, scan_en is left free so that repair sees the functional and shift paths in one pass
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

# core clock
create_clock -name clk -period [expr {$shift ? 10000 : 909}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# clk to ring_clk and back
# each crossing is bounded to one core period, so that held data settles before its request is sampled
# hold is not checked, because every crossing is a two-flop synchronizer under a four-phase handshake
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 909
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the held status word counts both clocks' latencies, so that it settles at its first stage before the acknowledge
# leaves the core; the ring takes the word a ring period after it sees the acknowledge
set_max_delay -from [get_cells u_ring.status_hold*] -to [get_cells u_ring.u_status_hold_sync.first_stage*] 909

# scan enable
if {$mode eq "func"} {
    # capture is timed with scan_en low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
    # shift is timed with scan_en high
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan_en switches only between shift and capture, at the shift clock, so its paths get ten core cycles
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    # for the same reason its paths to the ring flops are not bounded as a crossing
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
proc port_budget {reference ports delay} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# mode-info, bitstream and CDF ports
port_budget $core {mi_*} [expr {$shift ? 4000 : 320}]
port_budget $core {bs_*} [expr {$shift ? 4000 : 450}]
port_budget $core {cdf_*} [expr {$shift ? 4000 : 500}]

# ring ports and the ring-clock scan chain
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
port_budget $ring [list ring_in_* ring_out_* ring_rst_n scan_in\[$ring_chain\] scan_out\[$ring_chain\]] 4000

# reset and scan
set core_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
port_budget $core [list rst_n scan_en {*}$core_chains] [expr {$shift ? 4000 : 500}]
