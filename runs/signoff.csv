name,figure,value
cuanza_ttd,bench_bsum_latency_cycles,20
cuanza_ttd,bench_elem_latency_cycles,16
cuanza_ttd,bench_pairs_per_cycle,256
cuanza_ttd,bench_power_from_ns,7678
cuanza_ttd,bench_power_to_ns,19678
cuanza_ttd,cell_area_um2,5921.39
cuanza_ttd,core_area_um2,109196
cuanza_ttd,die_area_um2,111122
cuanza_ttd,excepted_endpoints,1208
cuanza_ttd,exceptions,7
cuanza_ttd,hold_slack_ns,0.008594
cuanza_ttd,max_delays_ns,1
cuanza_ttd,period_ns,1
cuanza_ttd,power_mw,195.516
cuanza_ttd,setup_slack_ns,0.051104
cuanza_ttd,synth_cells,23058
cuanza_ttd,timed_endpoints,50250
cuanza_ttd,wire_length_um,697009
cuanza_ttd_eco,bench_bsum_latency_cycles,20
cuanza_ttd_eco,bench_elem_latency_cycles,16
cuanza_ttd_eco,bench_pairs_per_cycle,256
cuanza_ttd_eco,bench_power_from_ns,7678
cuanza_ttd_eco,bench_power_to_ns,19678
cuanza_ttd_eco,cell_area_um2,5921.39
cuanza_ttd_eco,core_area_um2,109196
cuanza_ttd_eco,die_area_um2,111122
cuanza_ttd_eco,excepted_endpoints,1208
cuanza_ttd_eco,exceptions,7
cuanza_ttd_eco,hold_slack_ns,0.008594
cuanza_ttd_eco,max_delays_ns,1
cuanza_ttd_eco,period_ns,1
cuanza_ttd_eco,power_mw,195.521
cuanza_ttd_eco,setup_slack_ns,0.051104
cuanza_ttd_eco,synth_cells,23036
cuanza_ttd_eco,timed_endpoints,50456
cuanza_ttd_eco,wire_length_um,697314
ttd_tile,bench_bsum_latency_cycles,2
ttd_tile,bench_power_from_ns,235531
ttd_tile,bench_power_to_ns,247550
ttd_tile,cell_area_um2,3934.5
ttd_tile,core_area_um2,7399.64
ttd_tile,die_area_um2,7786.2
ttd_tile,excepted_endpoints,1292
ttd_tile,exceptions,5
ttd_tile,hold_slack_ns,0.008666
ttd_tile,max_delays_ns,1
ttd_tile,period_ns,1
ttd_tile,power_mw,14.0673
ttd_tile,setup_slack_ns,0.039877
ttd_tile,synth_cells,20815
ttd_tile,timed_endpoints,18434
ttd_tile,wire_length_um,185069
ttd_tile_eco,bench_bsum_latency_cycles,2
ttd_tile_eco,bench_power_from_ns,235531
ttd_tile_eco,bench_power_to_ns,247550
ttd_tile_eco,cell_area_um2,3872.51
ttd_tile_eco,core_area_um2,7399.64
ttd_tile_eco,die_area_um2,7786.2
ttd_tile_eco,excepted_endpoints,1292
ttd_tile_eco,exceptions,5
ttd_tile_eco,hold_slack_ns,0.009297
ttd_tile_eco,max_delays_ns,1
ttd_tile_eco,period_ns,1
ttd_tile_eco,power_mw,16.3457
ttd_tile_eco,setup_slack_ns,0.032145
ttd_tile_eco,synth_cells,21517
ttd_tile_eco,timed_endpoints,18438
ttd_tile_eco,wire_length_um,177950
