name,figure,value
enc_lane,bench_msym_per_s,1062.7
enc_lane,bench_residual_first,90.27
enc_lane,bench_residual_last,5.14
enc_lane,cell_area_um2,2056
enc_lane,core_area_um2,138001
enc_lane,die_area_um2,138608
enc_lane,excepted_endpoints,656
enc_lane,exceptions,14
enc_lane,hold_slack_ns,0.003244
enc_lane,max_delays_ns,10.941
enc_lane,period_ns,0.941
enc_lane,power_mw,265.479
enc_lane,setup_slack_ns,0.015787
enc_lane,synth_cells,8695
enc_lane,timed_endpoints,11338
enc_lane,wire_length_um,239694
enc_lane_sum_enable,bench_msym_per_s,1062.7
enc_lane_sum_enable,bench_residual_first,90.27
enc_lane_sum_enable,bench_residual_last,5.14
enc_lane_sum_enable,cell_area_um2,1967.63
enc_lane_sum_enable,core_area_um2,138001
enc_lane_sum_enable,die_area_um2,138608
enc_lane_sum_enable,excepted_endpoints,656
enc_lane_sum_enable,exceptions,14
enc_lane_sum_enable,hold_slack_ns,0.007406
enc_lane_sum_enable,max_delays_ns,10.941
enc_lane_sum_enable,period_ns,0.941
enc_lane_sum_enable,power_mw,264.877
enc_lane_sum_enable,setup_slack_ns,0.012047
enc_lane_sum_enable,synth_cells,8544
enc_lane_sum_enable,timed_endpoints,11468
enc_lane_sum_enable,wire_length_um,238432
enc_tile,cell_area_um2,3585.34
enc_tile,core_area_um2,6114.85
enc_tile,die_area_um2,6194.75
enc_tile,excepted_endpoints,0
enc_tile,exceptions,2
enc_tile,hold_slack_ns,0.007429
enc_tile,period_ns,0.941
enc_tile,power_mw,15.8297
enc_tile,setup_slack_ns,0.01166
enc_tile,synth_cells,28075
enc_tile,timed_endpoints,7154
enc_tile,wire_length_um,107367
