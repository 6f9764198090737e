name,figure,value
hse_engine,bench_engines,4
hse_engine,bench_first_symbol_cycles,7
hse_engine,bench_line_buffer_stall_cycles,462
hse_engine,bench_sym_per_kcycle,1999
hse_engine,bench_unequal_sym_per_kcycle,796
hse_engine,cell_area_um2,2723.62
hse_engine,core_area_um2,9599.71
hse_engine,die_area_um2,9825.75
hse_engine,excepted_endpoints,0
hse_engine,exceptions,2
hse_engine,hold_slack_ns,0.005794
hse_engine,period_ns,0.909
hse_engine,power_mw,20.7783
hse_engine,setup_slack_ns,0.021769
hse_engine,synth_cells,15033
hse_engine,timed_endpoints,17462
hse_engine,wire_length_um,125818
hse_engine_8k30,bench_engines,2
hse_engine_8k30,bench_first_symbol_cycles,7
hse_engine_8k30,bench_line_buffer_stall_cycles,462
hse_engine_8k30,bench_sym_per_kcycle,999
hse_engine_8k30,bench_unequal_sym_per_kcycle,599
hse_engine_8k30,cell_area_um2,2750.81
hse_engine_8k30,core_area_um2,9903.44
hse_engine_8k30,die_area_um2,10119.7
hse_engine_8k30,excepted_endpoints,0
hse_engine_8k30,exceptions,2
hse_engine_8k30,hold_slack_ns,0.005133
hse_engine_8k30,period_ns,0.909
hse_engine_8k30,power_mw,21.7844
hse_engine_8k30,setup_slack_ns,0.020484
hse_engine_8k30,synth_cells,15033
hse_engine_8k30,timed_endpoints,17470
hse_engine_8k30,wire_length_um,105936
kimberley_hse,bench_engines,4
kimberley_hse,bench_first_symbol_cycles,7
kimberley_hse,bench_line_buffer_stall_cycles,462
kimberley_hse,bench_sym_per_kcycle,1999
kimberley_hse,bench_unequal_sym_per_kcycle,796
kimberley_hse,cell_area_um2,4353.14
kimberley_hse,core_area_um2,12395.6
kimberley_hse,die_area_um2,52940.1
kimberley_hse,die_aspect,1.50778
kimberley_hse,excepted_endpoints,256
kimberley_hse,exceptions,7
kimberley_hse,hold_slack_ns,0.004288
kimberley_hse,max_delays_ns,0.909
kimberley_hse,period_ns,0.909
kimberley_hse,power_mw,90.1147
kimberley_hse,setup_slack_ns,0.025445
kimberley_hse,sym_per_kcycle_per_engine,499.75
kimberley_hse,synth_cells,17693
kimberley_hse,timed_endpoints,35118
kimberley_hse,wire_length_um,310803
kimberley_hse_8k30,bench_engines,2
kimberley_hse_8k30,bench_first_symbol_cycles,7
kimberley_hse_8k30,bench_line_buffer_stall_cycles,462
kimberley_hse_8k30,bench_sym_per_kcycle,999
kimberley_hse_8k30,bench_unequal_sym_per_kcycle,599
kimberley_hse_8k30,cell_area_um2,3196.87
kimberley_hse_8k30,core_area_um2,7140
kimberley_hse_8k30,die_area_um2,28289.4
kimberley_hse_8k30,die_aspect,1.57103
kimberley_hse_8k30,excepted_endpoints,256
kimberley_hse_8k30,exceptions,7
kimberley_hse_8k30,hold_slack_ns,0.0043
kimberley_hse_8k30,max_delays_ns,0.909
kimberley_hse_8k30,period_ns,0.909
kimberley_hse_8k30,power_mw,48.5047
kimberley_hse_8k30,setup_slack_ns,0.052982
kimberley_hse_8k30,sym_per_kcycle_per_engine,499.5
kimberley_hse_8k30,synth_cells,13425
kimberley_hse_8k30,timed_endpoints,26174
kimberley_hse_8k30,wire_length_um,154290
kimberley_hse_eco1,bench_engines,4
kimberley_hse_eco1,bench_first_symbol_cycles,7
kimberley_hse_eco1,bench_line_buffer_stall_cycles,462
kimberley_hse_eco1,bench_sym_per_kcycle,1999
kimberley_hse_eco1,bench_unequal_sym_per_kcycle,796
kimberley_hse_eco1,cell_area_um2,4353.14
kimberley_hse_eco1,core_area_um2,12395.6
kimberley_hse_eco1,die_area_um2,52940.1
kimberley_hse_eco1,die_aspect,1.50778
kimberley_hse_eco1,excepted_endpoints,256
kimberley_hse_eco1,exceptions,7
kimberley_hse_eco1,hold_slack_ns,0.004292
kimberley_hse_eco1,max_delays_ns,0.909
kimberley_hse_eco1,period_ns,0.909
kimberley_hse_eco1,power_mw,90.115
kimberley_hse_eco1,setup_slack_ns,0.025445
kimberley_hse_eco1,sym_per_kcycle_per_engine,499.75
kimberley_hse_eco1,synth_cells,17639
kimberley_hse_eco1,timed_endpoints,35118
kimberley_hse_eco1,wire_length_um,310999
