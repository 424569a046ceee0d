name,figure,value
erft_dfe,bench_idle_end_ns,1986.68
erft_dfe,bench_idle_noise_end_ns,1987.62
erft_dfe,bench_idle_noise_start_ns,102.678
erft_dfe,bench_idle_start_ns,102.678
erft_dfe,bench_latency_cycles,13
erft_dfe,bench_symbols_per_cycle,48
erft_dfe,bench_workload_end_ns,1886.83
erft_dfe,bench_workload_start_ns,424.842
erft_dfe,cell_area_um2,5741.69
erft_dfe,core_area_um2,151997
erft_dfe,die_area_um2,153839
erft_dfe,excepted_endpoints,1528
erft_dfe,exceptions,28
erft_dfe,hold_slack_ns,-0.06314
erft_dfe,max_delays_ns,11.5981
erft_dfe,period_ns,0.94118
erft_dfe,power_mw,180.576
erft_dfe,setup_slack_ns,-0.015034
erft_dfe,synth_cells,33651
erft_dfe,timed_endpoints,36360
erft_dfe,wire_length_um,806894
erft_tile,bench_idle_end_ns,1986.68
erft_tile,bench_idle_start_ns,102.678
erft_tile,bench_latency_cycles,13
erft_tile,bench_symbols_per_cycle,48
erft_tile,bench_workload_end_ns,1886.83
erft_tile,bench_workload_start_ns,424.842
erft_tile,cell_area_um2,4295.4
erft_tile,core_area_um2,8329.85
erft_tile,die_area_um2,8736.92
erft_tile,excepted_endpoints,0
erft_tile,exceptions,6
erft_tile,hold_slack_ns,0.005669
erft_tile,period_ns,0.94118
erft_tile,power_mw,17.0575
erft_tile,setup_slack_ns,0.007926
erft_tile,synth_cells,34745
erft_tile,timed_endpoints,23211
erft_tile,wire_length_um,159971
