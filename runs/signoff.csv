name,figure,value
ttd_tile,bench_bsum_latency_cycles,2
ttd_tile,cell_area_um2,3871.69
ttd_tile,core_area_um2,7399.64
ttd_tile,die_area_um2,7786.2
ttd_tile,excepted_endpoints,1292
ttd_tile,exceptions,5
ttd_tile,hold_slack_ns,0.007606
ttd_tile,max_delays_ns,1
ttd_tile,period_ns,1
ttd_tile,power_mw,15.5103
ttd_tile,setup_slack_ns,0.033634
ttd_tile,synth_cells,21395
ttd_tile,timed_endpoints,18434
ttd_tile,wire_length_um,178682
