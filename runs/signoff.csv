name,figure,value
xbar_rowgroup,bench_blocking_occupancy_pct,74.25
xbar_rowgroup,bench_long_packet_max_cycles,1766
xbar_rowgroup,bench_long_share_pct,50
xbar_rowgroup,bench_max_latency_cycles,10
xbar_rowgroup,bench_mbist_cycles,2720
xbar_rowgroup,bench_mixed_lowest_occupancy_pct,43.23
xbar_rowgroup,bench_mixed_occupancy_pct,63
xbar_rowgroup,bench_occupancy_pct,96.82
xbar_rowgroup,bench_shared_link_out1_pct,76.68
xbar_rowgroup,cell_area_um2,3496.71
xbar_rowgroup,core_area_um2,10094
xbar_rowgroup,die_area_um2,10220.2
xbar_rowgroup,excepted_endpoints,0
xbar_rowgroup,exceptions,4
xbar_rowgroup,hold_slack_ns,0.004851
xbar_rowgroup,period_ns,1
xbar_rowgroup,power_mw,31.9719
xbar_rowgroup,setup_slack_ns,0.060625
xbar_rowgroup,synth_cells,20962
xbar_rowgroup,timed_endpoints,36220
xbar_rowgroup,wire_length_um,202524
xbar_top,bench_blocking_occupancy_pct,74.25
xbar_top,bench_long_packet_max_cycles,1766
xbar_top,bench_long_share_pct,50
xbar_top,bench_max_latency_cycles,10
xbar_top,bench_mbist_cycles,2720
xbar_top,bench_mixed_lowest_occupancy_pct,43.23
xbar_top,bench_mixed_occupancy_pct,63
xbar_top,bench_occupancy_pct,96.82
xbar_top,bench_shared_link_out1_pct,76.68
xbar_top,cell_area_um2,6491.21
xbar_top,core_area_um2,86763.8
xbar_top,die_area_um2,87144.9
xbar_top,excepted_endpoints,676
xbar_top,exceptions,15
xbar_top,hold_slack_ns,0.003012
xbar_top,max_delays_ns,11
xbar_top,period_ns,1
xbar_top,power_mw,240.496
xbar_top,setup_slack_ns,0.030255
xbar_top,synth_cells,40772
xbar_top,timed_endpoints,67767
xbar_top,wire_length_um,463153
