name,figure,value
wsb_bank,bench_credit_limited_gbyte_per_s,34.375
wsb_bank,bench_drain_gbyte_per_s,36.004
wsb_bank,bench_drain_latency_cycles,9
wsb_bank,bench_idle_end_ns,10115.4
wsb_bank,bench_idle_start_ns,8295.2
wsb_bank,bench_ingest_gbyte_per_s,36.004
wsb_bank,bench_load_end_ns,6062.9
wsb_bank,bench_load_start_ns,2422.4
wsb_bank,bench_stalled_ingest_gbyte_per_s,36.004
wsb_bank,cell_area_um2,2257.63
wsb_bank,core_area_um2,16644.5
wsb_bank,die_area_um2,17453.3
wsb_bank,excepted_endpoints,8
wsb_bank,exceptions,3
wsb_bank,hold_slack_ns,0.011129
wsb_bank,period_ns,0.8888
wsb_bank,power_mw,46.0182
wsb_bank,setup_slack_ns,0.032473
wsb_bank,synth_cells,14023
wsb_bank,timed_endpoints,15312
wsb_bank,wire_length_um,133686
wsb_top,bench_credit_limited_gbyte_per_s,34.375
wsb_top,bench_drain_gbyte_per_s,36.004
wsb_top,bench_drain_latency_cycles,9
wsb_top,bench_idle_end_ns,10115.4
wsb_top,bench_idle_start_ns,8295.2
wsb_top,bench_ingest_gbyte_per_s,36.004
wsb_top,bench_load_end_ns,6062.9
wsb_top,bench_load_start_ns,2422.4
wsb_top,bench_stalled_ingest_gbyte_per_s,36.004
wsb_top,cell_area_um2,4500.74
wsb_top,core_area_um2,103268
wsb_top,die_area_um2,104761
wsb_top,excepted_endpoints,20220
wsb_top,exceptions,19
wsb_top,hold_slack_ns,0.003926
wsb_top,max_delays_ns,10.8888
wsb_top,period_ns,0.8888
wsb_top,power_mw,213.613
wsb_top,setup_slack_ns,-0.008494
wsb_top,synth_cells,17122
wsb_top,timed_endpoints,30021
wsb_top,wire_length_um,616813
