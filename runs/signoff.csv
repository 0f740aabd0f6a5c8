name,figure,value
castlebar_lpm,bench_latency_cycles,17
castlebar_lpm,bench_lookups_per_cycle_pct,100
castlebar_lpm,bench_virus_setup_cycles,5275
castlebar_lpm,bench_virus_total_cycles,7412
castlebar_lpm,bench_virus_window_end_ns,6474.31
castlebar_lpm,bench_virus_window_start_ns,4710.77
castlebar_lpm,cell_area_um2,1431.22
castlebar_lpm,core_area_um2,21166.8
castlebar_lpm,die_area_um2,80000
castlebar_lpm,excepted_endpoints,360
castlebar_lpm,exceptions,13
castlebar_lpm,hold_slack_ns,0.009054
castlebar_lpm,max_delays_ns,10.889
castlebar_lpm,period_ns,0.889
castlebar_lpm,power_mw,96.1494
castlebar_lpm,setup_slack_ns,0.070953
castlebar_lpm,synth_cells,5013
castlebar_lpm,timed_endpoints,9232
castlebar_lpm,wire_length_um,160203
castlebar_lpm_1250,bench_latency_cycles,17
castlebar_lpm_1250,bench_lookups_per_cycle_pct,100
castlebar_lpm_1250,bench_virus_setup_cycles,5855
castlebar_lpm_1250,bench_virus_total_cycles,8008
castlebar_lpm_1250,bench_virus_window_end_ns,6283.6
castlebar_lpm_1250,bench_virus_window_start_ns,4698.4
castlebar_lpm_1250,cell_area_um2,1423.31
castlebar_lpm_1250,core_area_um2,21166.8
castlebar_lpm_1250,die_area_um2,80000
castlebar_lpm_1250,excepted_endpoints,360
castlebar_lpm_1250,exceptions,13
castlebar_lpm_1250,hold_slack_ns,0.005364
castlebar_lpm_1250,max_delays_ns,10.8
castlebar_lpm_1250,period_ns,0.8
castlebar_lpm_1250,power_mw,105.528
castlebar_lpm_1250,setup_slack_ns,0.097988
castlebar_lpm_1250,synth_cells,5117
castlebar_lpm_1250,timed_endpoints,9232
castlebar_lpm_1250,wire_length_um,158894
castlebar_lpm_48,bench_latency_cycles,17
castlebar_lpm_48,bench_lookups_per_cycle_pct,100
castlebar_lpm_48,bench_virus_setup_cycles,4016
castlebar_lpm_48,bench_virus_total_cycles,6153
castlebar_lpm_48,bench_virus_window_end_ns,5353.8
castlebar_lpm_48,bench_virus_window_start_ns,3590.26
castlebar_lpm_48,cell_area_um2,1477.03
castlebar_lpm_48,core_area_um2,17386.7
castlebar_lpm_48,die_area_um2,70000
castlebar_lpm_48,excepted_endpoints,360
castlebar_lpm_48,exceptions,13
castlebar_lpm_48,hold_slack_ns,0.009422
castlebar_lpm_48,max_delays_ns,10.889
castlebar_lpm_48,period_ns,0.889
castlebar_lpm_48,power_mw,80.3559
castlebar_lpm_48,setup_slack_ns,0.116229
castlebar_lpm_48,synth_cells,5116
castlebar_lpm_48,timed_endpoints,9232
castlebar_lpm_48,wire_length_um,149133
castlebar_lpm_eco1,bench_latency_cycles,17
castlebar_lpm_eco1,bench_lookups_per_cycle_pct,100
castlebar_lpm_eco1,bench_virus_setup_cycles,5275
castlebar_lpm_eco1,bench_virus_total_cycles,7412
castlebar_lpm_eco1,bench_virus_window_end_ns,6474.31
castlebar_lpm_eco1,bench_virus_window_start_ns,4710.77
castlebar_lpm_eco1,cell_area_um2,1447.72
castlebar_lpm_eco1,core_area_um2,21166.8
castlebar_lpm_eco1,die_area_um2,80000
castlebar_lpm_eco1,excepted_endpoints,360
castlebar_lpm_eco1,exceptions,13
castlebar_lpm_eco1,hold_slack_ns,0.009054
castlebar_lpm_eco1,max_delays_ns,10.889
castlebar_lpm_eco1,period_ns,0.889
castlebar_lpm_eco1,power_mw,96.1556
castlebar_lpm_eco1,setup_slack_ns,0.057231
castlebar_lpm_eco1,synth_cells,5095
castlebar_lpm_eco1,timed_endpoints,9232
castlebar_lpm_eco1,wire_length_um,161154
castlebar_lpm_lp,bench_latency_cycles,17
castlebar_lpm_lp,bench_lookups_per_cycle_pct,100
castlebar_lpm_lp,bench_virus_setup_cycles,5275
castlebar_lpm_lp,bench_virus_total_cycles,7412
castlebar_lpm_lp,bench_virus_window_end_ns,6474.31
castlebar_lpm_lp,bench_virus_window_start_ns,4710.77
castlebar_lpm_lp,cell_area_um2,1453.9
castlebar_lpm_lp,core_area_um2,21166.8
castlebar_lpm_lp,die_area_um2,80000
castlebar_lpm_lp,excepted_endpoints,360
castlebar_lpm_lp,exceptions,13
castlebar_lpm_lp,hold_slack_ns,0.00954
castlebar_lpm_lp,max_delays_ns,10.889
castlebar_lpm_lp,period_ns,0.889
castlebar_lpm_lp,power_mw,87.5974
castlebar_lpm_lp,setup_slack_ns,0.113043
castlebar_lpm_lp,synth_cells,5057
castlebar_lpm_lp,timed_endpoints,9232
castlebar_lpm_lp,wire_length_um,160963
lpm_tile,bench_latency_cycles,17
lpm_tile,bench_lookups_per_cycle_pct,100
lpm_tile,bench_virus_setup_cycles,5275
lpm_tile,bench_virus_total_cycles,7412
lpm_tile,bench_virus_window_end_ns,6474.31
lpm_tile,bench_virus_window_start_ns,4710.77
lpm_tile,cell_area_um2,3209.89
lpm_tile,core_area_um2,6291.47
lpm_tile,die_area_um2,6643.01
lpm_tile,excepted_endpoints,0
lpm_tile,exceptions,1
lpm_tile,hold_slack_ns,0.014906
lpm_tile,period_ns,0.889
lpm_tile,power_mw,6.6397
lpm_tile,setup_slack_ns,0.060496
lpm_tile,synth_cells,14542
lpm_tile,timed_endpoints,20374
lpm_tile,wire_length_um,112180
lpm_tile_1250,bench_latency_cycles,17
lpm_tile_1250,bench_lookups_per_cycle_pct,100
lpm_tile_1250,bench_virus_setup_cycles,5855
lpm_tile_1250,bench_virus_total_cycles,8008
lpm_tile_1250,bench_virus_window_end_ns,6283.6
lpm_tile_1250,bench_virus_window_start_ns,4698.4
lpm_tile_1250,cell_area_um2,3183.67
lpm_tile_1250,core_area_um2,6291.47
lpm_tile_1250,die_area_um2,6643.01
lpm_tile_1250,excepted_endpoints,0
lpm_tile_1250,exceptions,1
lpm_tile_1250,hold_slack_ns,0.006059
lpm_tile_1250,period_ns,0.8
lpm_tile_1250,power_mw,7.21092
lpm_tile_1250,setup_slack_ns,0.025801
lpm_tile_1250,synth_cells,14507
lpm_tile_1250,timed_endpoints,20374
lpm_tile_1250,wire_length_um,116622
lpm_tile_48,bench_latency_cycles,17
lpm_tile_48,bench_lookups_per_cycle_pct,100
lpm_tile_48,bench_virus_setup_cycles,4016
lpm_tile_48,bench_virus_total_cycles,6153
lpm_tile_48,bench_virus_window_end_ns,5353.8
lpm_tile_48,bench_virus_window_start_ns,3590.26
lpm_tile_48,cell_area_um2,2446.98
lpm_tile_48,core_area_um2,4770.28
lpm_tile_48,die_area_um2,5075.3
lpm_tile_48,excepted_endpoints,0
lpm_tile_48,exceptions,1
lpm_tile_48,hold_slack_ns,0.012447
lpm_tile_48,period_ns,0.889
lpm_tile_48,power_mw,4.66958
lpm_tile_48,setup_slack_ns,0.028211
lpm_tile_48,synth_cells,10923
lpm_tile_48,timed_endpoints,15544
lpm_tile_48,wire_length_um,82772.2
lpm_tile_lp,bench_latency_cycles,17
lpm_tile_lp,bench_lookups_per_cycle_pct,100
lpm_tile_lp,bench_virus_setup_cycles,5275
lpm_tile_lp,bench_virus_total_cycles,7412
lpm_tile_lp,bench_virus_window_end_ns,6474.31
lpm_tile_lp,bench_virus_window_start_ns,4710.77
lpm_tile_lp,cell_area_um2,3231.99
lpm_tile_lp,core_area_um2,6291.47
lpm_tile_lp,die_area_um2,6643.01
lpm_tile_lp,excepted_endpoints,0
lpm_tile_lp,exceptions,1
lpm_tile_lp,hold_slack_ns,0.015231
lpm_tile_lp,period_ns,0.889
lpm_tile_lp,power_mw,5.57768
lpm_tile_lp,setup_slack_ns,0.065661
lpm_tile_lp,synth_cells,14525
lpm_tile_lp,timed_endpoints,20376
lpm_tile_lp,wire_length_um,117128
