name,figure,value
ec_cluster,bench_all_lanes_busy_pct,100
ec_cluster,bench_bins_credit_cycles,11
ec_cluster,bench_credit_loop_busy_pct,100
ec_cluster,bench_lane_busy_pct,99.92
ec_cluster,bench_large_tile_busy_pct,54.92
ec_cluster,bench_start_credit_cycles,11
ec_cluster,cell_area_um2,4563.09
ec_cluster,core_area_um2,13394.9
ec_cluster,die_area_um2,13647.7
ec_cluster,excepted_endpoints,0
ec_cluster,exceptions,1
ec_cluster,hold_slack_ns,0.000597
ec_cluster,period_ns,1.25
ec_cluster,power_mw,34.9051
ec_cluster,setup_slack_ns,0.030302
ec_cluster,synth_cells,28780
ec_cluster,timed_endpoints,23424
ec_cluster,wire_length_um,186949
ec_farm,bench_all_lanes_busy_pct,100
ec_farm,bench_bins_credit_cycles,11
ec_farm,bench_credit_loop_busy_pct,100
ec_farm,bench_lane_busy_pct,99.92
ec_farm,bench_large_tile_busy_pct,54.92
ec_farm,bench_start_credit_cycles,11
ec_farm,cell_area_um2,7146.82
ec_farm,core_area_um2,69256.7
ec_farm,die_area_um2,69493.1
ec_farm,excepted_endpoints,0
ec_farm,exceptions,1
ec_farm,hold_slack_ns,0.000846
ec_farm,period_ns,1.25
ec_farm,power_mw,156.585
ec_farm,setup_slack_ns,0.018976
ec_farm,synth_cells,36623
ec_farm,timed_endpoints,36816
ec_farm,wire_length_um,404528
