name,figure,value
lpm_tile,bench_latency_cycles,17
lpm_tile,bench_lookups_per_cycle_pct,100
lpm_tile,bench_virus_setup_cycles,5275
lpm_tile,bench_virus_total_cycles,7412
lpm_tile,bench_virus_window_end_ns,6474.31
lpm_tile,bench_virus_window_start_ns,4710.77
lpm_tile,cell_area_um2,3249.74
lpm_tile,core_area_um2,6338.49
lpm_tile,die_area_um2,6692.35
lpm_tile,excepted_endpoints,0
lpm_tile,exceptions,1
lpm_tile,hold_slack_ns,0.010114
lpm_tile,period_ns,0.889
lpm_tile,power_mw,6.62612
lpm_tile,setup_slack_ns,0.054219
lpm_tile,synth_cells,14542
lpm_tile,timed_endpoints,20374
lpm_tile,wire_length_um,101540
