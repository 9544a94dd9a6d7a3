name,figure,value
mma_tile,bench_cycles,1412
mma_tile,bench_idle_end_ns,1260
mma_tile,bench_idle_start_ns,135
mma_tile,bench_macs_per_cycle,256
mma_tile,bench_partial_end_ns,1226.72
mma_tile,bench_partial_macs_per_cycle,64
mma_tile,bench_partial_start_ns,102.656
mma_tile,bench_steady_end_ns,1226.72
mma_tile,bench_steady_start_ns,102.656
mma_tile,cell_area_um2,3797.94
mma_tile,core_area_um2,6130.89
mma_tile,die_area_um2,6480.25
mma_tile,excepted_endpoints,128
mma_tile,exceptions,10
mma_tile,hold_slack_ns,0.005589
mma_tile,max_delays_ns,0.9375
mma_tile,period_ns,0.9375
mma_tile,power_mw,15.9921
mma_tile,setup_slack_ns,0.036434
mma_tile,synth_cells,21875
mma_tile,timed_endpoints,21942
mma_tile,wire_length_um,117773
mma_tile_b0,bench_cycles,1424
mma_tile_b0,bench_idle_end_ns,1129.95
mma_tile_b0,bench_idle_start_ns,129.995
mma_tile_b0,bench_macs_per_cycle,256
mma_tile_b0,bench_partial_end_ns,1100.37
mma_tile_b0,bench_partial_macs_per_cycle,64
mma_tile_b0,bench_partial_start_ns,101.246
mma_tile_b0,bench_steady_end_ns,1100.37
mma_tile_b0,bench_steady_start_ns,101.246
mma_tile_b0,cell_area_um2,3888.43
mma_tile_b0,core_area_um2,6130.89
mma_tile_b0,die_area_um2,6480.25
mma_tile_b0,excepted_endpoints,136
mma_tile_b0,exceptions,9
mma_tile_b0,hold_slack_ns,0.009963
mma_tile_b0,max_delays_ns,0.8333
mma_tile_b0,period_ns,0.8333
mma_tile_b0,power_mw,17.7144
mma_tile_b0,setup_slack_ns,0.029228
mma_tile_b0,synth_cells,22393
mma_tile_b0,timed_endpoints,27666
mma_tile_b0,wire_length_um,115518
mma_tile_eco1,bench_cycles,1412
mma_tile_eco1,bench_idle_end_ns,1260
mma_tile_eco1,bench_idle_start_ns,135
mma_tile_eco1,bench_macs_per_cycle,256
mma_tile_eco1,bench_partial_end_ns,1226.72
mma_tile_eco1,bench_partial_macs_per_cycle,64
mma_tile_eco1,bench_partial_start_ns,102.656
mma_tile_eco1,bench_steady_end_ns,1226.72
mma_tile_eco1,bench_steady_start_ns,102.656
mma_tile_eco1,cell_area_um2,3800.99
mma_tile_eco1,core_area_um2,6130.89
mma_tile_eco1,die_area_um2,6480.25
mma_tile_eco1,excepted_endpoints,136
mma_tile_eco1,exceptions,10
mma_tile_eco1,hold_slack_ns,0.005541
mma_tile_eco1,max_delays_ns,0.9375
mma_tile_eco1,period_ns,0.9375
mma_tile_eco1,power_mw,16.0029
mma_tile_eco1,setup_slack_ns,0.036434
mma_tile_eco1,synth_cells,21912
mma_tile_eco1,timed_endpoints,21966
mma_tile_eco1,wire_length_um,118885
mma_tile_g1200,bench_cycles,1424
mma_tile_g1200,bench_idle_end_ns,1129.95
mma_tile_g1200,bench_idle_start_ns,129.995
mma_tile_g1200,bench_macs_per_cycle,256
mma_tile_g1200,bench_partial_end_ns,1100.37
mma_tile_g1200,bench_partial_macs_per_cycle,64
mma_tile_g1200,bench_partial_start_ns,101.246
mma_tile_g1200,bench_steady_end_ns,1100.37
mma_tile_g1200,bench_steady_start_ns,101.246
mma_tile_g1200,cell_area_um2,3809
mma_tile_g1200,core_area_um2,6130.89
mma_tile_g1200,die_area_um2,6480.25
mma_tile_g1200,excepted_endpoints,136
mma_tile_g1200,exceptions,10
mma_tile_g1200,hold_slack_ns,0.007276
mma_tile_g1200,max_delays_ns,0.8333
mma_tile_g1200,period_ns,0.8333
mma_tile_g1200,power_mw,17.5978
mma_tile_g1200,setup_slack_ns,0.021954
mma_tile_g1200,synth_cells,22445
mma_tile_g1200,timed_endpoints,21967
mma_tile_g1200,wire_length_um,120003
mma_top,bench_cycles,1412
mma_top,bench_idle_end_ns,1260
mma_top,bench_idle_start_ns,135
mma_top,bench_macs_per_cycle,256
mma_top,bench_partial_end_ns,1226.72
mma_top,bench_partial_macs_per_cycle,64
mma_top,bench_partial_start_ns,102.656
mma_top,bench_steady_end_ns,1226.72
mma_top,bench_steady_start_ns,102.656
mma_top,cell_area_um2,4568.21
mma_top,core_area_um2,140214
mma_top,die_area_um2,140214
mma_top,excepted_endpoints,1936
mma_top,exceptions,14
mma_top,hold_slack_ns,0.004191
mma_top,max_delays_ns,0.9375
mma_top,period_ns,0.9375
mma_top,power_mw,268.976
mma_top,setup_slack_ns,0.045943
mma_top,synth_cells,15122
mma_top,timed_endpoints,32660
mma_top,wire_length_um,594322
mma_top_b0,bench_cycles,1424
mma_top_b0,bench_idle_end_ns,1129.95
mma_top_b0,bench_idle_start_ns,129.995
mma_top_b0,bench_macs_per_cycle,256
mma_top_b0,bench_partial_end_ns,1100.37
mma_top_b0,bench_partial_macs_per_cycle,64
mma_top_b0,bench_partial_start_ns,101.246
mma_top_b0,bench_steady_end_ns,1100.37
mma_top_b0,bench_steady_start_ns,101.246
mma_top_b0,cell_area_um2,4615.02
mma_top_b0,core_area_um2,138844
mma_top_b0,die_area_um2,138844
mma_top_b0,excepted_endpoints,204
mma_top_b0,exceptions,13
mma_top_b0,hold_slack_ns,0.00113
mma_top_b0,max_delays_ns,0.8333
mma_top_b0,period_ns,0.8333
mma_top_b0,power_mw,299.023
mma_top_b0,setup_slack_ns,0.042513
mma_top_b0,synth_cells,15294
mma_top_b0,timed_endpoints,40189
mma_top_b0,wire_length_um,629035
mma_top_eco1,bench_cycles,1412
mma_top_eco1,bench_idle_end_ns,1260
mma_top_eco1,bench_idle_start_ns,135
mma_top_eco1,bench_macs_per_cycle,256
mma_top_eco1,bench_partial_end_ns,1226.72
mma_top_eco1,bench_partial_macs_per_cycle,64
mma_top_eco1,bench_partial_start_ns,102.656
mma_top_eco1,bench_steady_end_ns,1226.72
mma_top_eco1,bench_steady_start_ns,102.656
mma_top_eco1,cell_area_um2,4582.63
mma_top_eco1,core_area_um2,140214
mma_top_eco1,die_area_um2,140214
mma_top_eco1,excepted_endpoints,1944
mma_top_eco1,exceptions,14
mma_top_eco1,hold_slack_ns,0.0042
mma_top_eco1,max_delays_ns,0.9375
mma_top_eco1,period_ns,0.9375
mma_top_eco1,power_mw,269.174
mma_top_eco1,setup_slack_ns,0.035301
mma_top_eco1,synth_cells,15403
mma_top_eco1,timed_endpoints,32684
mma_top_eco1,wire_length_um,596246
mma_top_g1200,bench_cycles,1424
mma_top_g1200,bench_idle_end_ns,1129.95
mma_top_g1200,bench_idle_start_ns,129.995
mma_top_g1200,bench_macs_per_cycle,256
mma_top_g1200,bench_partial_end_ns,1100.37
mma_top_g1200,bench_partial_macs_per_cycle,64
mma_top_g1200,bench_partial_start_ns,101.246
mma_top_g1200,bench_steady_end_ns,1100.37
mma_top_g1200,bench_steady_start_ns,101.246
mma_top_g1200,cell_area_um2,4587.35
mma_top_g1200,core_area_um2,140214
mma_top_g1200,die_area_um2,140214
mma_top_g1200,excepted_endpoints,2008
mma_top_g1200,exceptions,14
mma_top_g1200,hold_slack_ns,0.002482
mma_top_g1200,max_delays_ns,0.8333
mma_top_g1200,period_ns,0.8333
mma_top_g1200,power_mw,296.222
mma_top_g1200,setup_slack_ns,0.014082
mma_top_g1200,synth_cells,15274
mma_top_g1200,timed_endpoints,32780
mma_top_g1200,wire_length_um,607440
