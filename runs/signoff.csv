name,figure,value
rve_engine,bench_pass_cycles,380
rve_engine,bench_read_bytes_per_cycle,15.79
rve_engine,bench_steady_end_ns,10365
rve_engine,bench_steady_start_ns,8989.5
rve_engine,bench_verdict_latency_cycles,7
rve_engine,bench_write_beats_per_cycle,1
rve_engine,cell_area_um2,5087.33
rve_engine,core_area_um2,21112.7
rve_engine,die_area_um2,21812.4
rve_engine,excepted_endpoints,0
rve_engine,exceptions,3
rve_engine,hold_slack_ns,0.011274
rve_engine,period_ns,1.111
rve_engine,power_mw,28.0807
rve_engine,setup_slack_ns,0.092782
rve_engine,synth_cells,28798
rve_engine,timed_endpoints,29879
rve_engine,wire_length_um,269770
rve_top,bench_pass_cycles,380
rve_top,bench_read_bytes_per_cycle,15.79
rve_top,bench_steady_end_ns,10365
rve_top,bench_steady_start_ns,8989.5
rve_top,bench_verdict_latency_cycles,7
rve_top,bench_write_beats_per_cycle,1
rve_top,cell_area_um2,4204.23
rve_top,core_area_um2,106870
rve_top,die_area_um2,156381
rve_top,excepted_endpoints,14802
rve_top,exceptions,15
rve_top,hold_slack_ns,0.011052
rve_top,max_delays_ns,5.111
rve_top,period_ns,1.111
rve_top,power_mw,169.453
rve_top,setup_slack_ns,0.079194
rve_top,synth_cells,16875
rve_top,timed_endpoints,28265
rve_top,wire_length_um,652325
