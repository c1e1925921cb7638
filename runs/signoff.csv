name,figure,value
hb_dce,bench_all_fractional_samples_per_cycle,2.945
hb_dce,bench_round_trip_cycles,7
hb_dce,bench_sustained_samples_per_cycle,5.29
hb_dce,cell_area_um2,5827.71
hb_dce,core_area_um2,136322
hb_dce,die_area_um2,136322
hb_dce,excepted_endpoints,8
hb_dce,exceptions,6
hb_dce,hold_slack_ns,-0.020479
hb_dce,max_delays_ns,0.937
hb_dce,period_ns,0.937
hb_dce,power_mw,344.428
hb_dce,setup_slack_ns,-0.055909
hb_dce,synth_cells,26714
hb_dce,timed_endpoints,35492
hb_dce,wire_length_um,1.15709e+06
hb_tile,bench_all_fractional_samples_per_cycle,2.918
hb_tile,bench_round_trip_cycles,7
hb_tile,bench_sustained_samples_per_cycle,5.272
hb_tile,cell_area_um2,6762.71
hb_tile,core_area_um2,14164.3
hb_tile,die_area_um2,14268
hb_tile,excepted_endpoints,0
hb_tile,exceptions,1
hb_tile,hold_slack_ns,-0.008221
hb_tile,period_ns,0.937
hb_tile,power_mw,38.7882
hb_tile,setup_slack_ns,-0.036902
hb_tile,synth_cells,38695
hb_tile,timed_endpoints,43073
hb_tile,wire_length_um,355653
