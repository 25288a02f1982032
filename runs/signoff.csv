name,figure,value
cce_bank,bench_cell_interval_cycles,6
cce_bank,bench_event_interval_cycles,1
cce_bank,bench_event_to_beat_cycles,18
cce_bank,bench_idle_end_ns,18990.6
cce_bank,bench_idle_start_ns,15462.6
cce_bank,bench_load_end_ns,9907.21
cce_bank,bench_load_start_ns,6379.21
cce_bank,bench_release_to_beat_cycles,10
cce_bank,bench_rx_cell_interval_cycles,4.007
cce_bank,bench_saturated_grants,81
cce_bank,cell_area_um2,3233.25
cce_bank,core_area_um2,10157.8
cce_bank,die_area_um2,10508.1
cce_bank,excepted_endpoints,108
cce_bank,exceptions,6
cce_bank,hold_slack_ns,0.00149
cce_bank,max_delays_ns,1.176
cce_bank,period_ns,1.176
cce_bank,power_mw,30.4788
cce_bank,setup_slack_ns,0.055821
cce_bank,synth_cells,19779
cce_bank,timed_endpoints,17006
cce_bank,wire_length_um,215926
cce_rx,bench_cell_interval_cycles,6
cce_rx,bench_event_interval_cycles,1
cce_rx,bench_event_to_beat_cycles,18
cce_rx,bench_idle_end_ns,18990.6
cce_rx,bench_idle_start_ns,15462.6
cce_rx,bench_load_end_ns,9907.21
cce_rx,bench_load_start_ns,6379.21
cce_rx,bench_release_to_beat_cycles,10
cce_rx,bench_rx_cell_interval_cycles,4.007
cce_rx,bench_saturated_grants,81
cce_rx,cell_area_um2,3252.29
cce_rx,core_area_um2,14632.6
cce_rx,die_area_um2,15047.7
cce_rx,excepted_endpoints,80
cce_rx,exceptions,6
cce_rx,hold_slack_ns,0.010286
cce_rx,max_delays_ns,1.176
cce_rx,period_ns,1.176
cce_rx,power_mw,26.5388
cce_rx,setup_slack_ns,0.044069
cce_rx,synth_cells,14764
cce_rx,timed_endpoints,19392
cce_rx,wire_length_um,242983
cce_top,bench_cell_interval_cycles,6
cce_top,bench_event_interval_cycles,1
cce_top,bench_event_to_beat_cycles,18
cce_top,bench_idle_end_ns,18990.6
cce_top,bench_idle_start_ns,15462.6
cce_top,bench_load_end_ns,9907.21
cce_top,bench_load_start_ns,6379.21
cce_top,bench_release_to_beat_cycles,10
cce_top,bench_rx_cell_interval_cycles,4.007
cce_top,bench_saturated_grants,81
cce_top,cell_area_um2,2633.66
cce_top,core_area_um2,78231.8
cce_top,die_area_um2,79450
cce_top,excepted_endpoints,120
cce_top,exceptions,8
cce_top,hold_slack_ns,0.000792
cce_top,max_delays_ns,1.176
cce_top,period_ns,1.176
cce_top,power_mw,151.31
cce_top,setup_slack_ns,0.027789
cce_top,synth_cells,13412
cce_top,timed_endpoints,11606
cce_top,wire_length_um,309476
cce_top_eco,bench_cell_interval_cycles,6
cce_top_eco,bench_event_interval_cycles,1
cce_top_eco,bench_event_to_beat_cycles,18
cce_top_eco,bench_idle_end_ns,18990.6
cce_top_eco,bench_idle_start_ns,15462.6
cce_top_eco,bench_load_end_ns,9907.21
cce_top_eco,bench_load_start_ns,6379.21
cce_top_eco,bench_release_to_beat_cycles,10
cce_top_eco,bench_rx_cell_interval_cycles,4.007
cce_top_eco,bench_saturated_grants,81
cce_top_eco,cell_area_um2,2606.48
cce_top_eco,core_area_um2,78231.8
cce_top_eco,die_area_um2,79450
cce_top_eco,excepted_endpoints,120
cce_top_eco,exceptions,8
cce_top_eco,hold_slack_ns,0.001121
cce_top_eco,max_delays_ns,1.176
cce_top_eco,period_ns,1.176
cce_top_eco,power_mw,151.267
cce_top_eco,setup_slack_ns,0.026746
cce_top_eco,synth_cells,13412
cce_top_eco,timed_endpoints,11606
cce_top_eco,wire_length_um,293005
