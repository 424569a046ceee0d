name,figure,value
erft_dfe,bench_idle_end_ns,1986.68
erft_dfe,bench_idle_noise_end_ns,1987.62
erft_dfe,bench_idle_noise_start_ns,102.678
erft_dfe,bench_idle_start_ns,102.678
erft_dfe,bench_latency_cycles,13
erft_dfe,bench_symbols_per_cycle,48
erft_dfe,bench_workload_end_ns,1879.29
erft_dfe,bench_workload_start_ns,417.306
erft_dfe,cell_area_um2,5634.3
erft_dfe,core_area_um2,151997
erft_dfe,die_area_um2,153839
erft_dfe,excepted_endpoints,1524
erft_dfe,exceptions,28
erft_dfe,hold_slack_ns,-0.079153
erft_dfe,max_delays_ns,11.5966
erft_dfe,period_ns,0.94118
erft_dfe,power_mw,36.5108
erft_dfe,setup_slack_ns,-0.014952
erft_dfe,synth_cells,33715
erft_dfe,timed_endpoints,36208
erft_dfe,wire_length_um,790063
erft_tile,bench_idle_end_ns,1986.68
erft_tile,bench_idle_start_ns,102.678
erft_tile,bench_latency_cycles,13
erft_tile,bench_symbols_per_cycle,48
erft_tile,bench_workload_end_ns,1879.29
erft_tile,bench_workload_start_ns,417.306
erft_tile,cell_area_um2,4295.18
erft_tile,core_area_um2,8329.85
erft_tile,die_area_um2,8736.92
erft_tile,excepted_endpoints,0
erft_tile,exceptions,6
erft_tile,hold_slack_ns,0.006634
erft_tile,period_ns,0.94118
erft_tile,power_mw,1.93
erft_tile,setup_slack_ns,0.013533
erft_tile,synth_cells,34745
erft_tile,timed_endpoints,23211
erft_tile,wire_length_um,159510
