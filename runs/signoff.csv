name,figure,value
rnc_chip,bench_bist_cycles,5129
rnc_chip,bench_frames_end_ns,2.19227e+07
rnc_chip,bench_frames_start_ns,2.37622e+06
rnc_chip,bench_output_latency_cycles,950
rnc_chip,bench_update_cycles,9408
rnc_chip,cell_area_um2,782219
rnc_chip,core_area_um2,2.27536e+06
rnc_chip,die_area_um2,4.99254e+06
rnc_chip,excepted_endpoints,34884
rnc_chip,exceptions,21
rnc_chip,hold_slack_ns,0.051946
rnc_chip,max_delays_ns,66.04
rnc_chip,period_ns,8.68
rnc_chip,power_mw,74.1182
rnc_chip,setup_slack_ns,0.203991
rnc_chip,synth_cells,41871
rnc_chip,timed_endpoints,68429
rnc_chip,wire_length_um,2.71144e+06
rnc_chip_4lane,bench_bist_cycles,5129
rnc_chip_4lane,bench_frames_end_ns,1.95874e+07
rnc_chip_4lane,bench_frames_start_ns,2.37622e+06
rnc_chip_4lane,bench_output_latency_cycles,927
rnc_chip_4lane,bench_update_cycles,7272
rnc_chip_4lane,cell_area_um2,908006
rnc_chip_4lane,core_area_um2,2.67902e+06
rnc_chip_4lane,die_area_um2,5.58169e+06
rnc_chip_4lane,excepted_endpoints,39608
rnc_chip_4lane,exceptions,21
rnc_chip_4lane,hold_slack_ns,0.05156
rnc_chip_4lane,max_delays_ns,66.04
rnc_chip_4lane,period_ns,8.68
rnc_chip_4lane,power_mw,75.0451
rnc_chip_4lane,setup_slack_ns,0.325534
rnc_chip_4lane,synth_cells,48372
rnc_chip_4lane,timed_endpoints,78497
rnc_chip_4lane,wire_length_um,3.13494e+06
rnc_chip_4lane_m2,bench_bist_cycles,5129
rnc_chip_4lane_m2,bench_frames_end_ns,1.95874e+07
rnc_chip_4lane_m2,bench_frames_start_ns,2.37622e+06
rnc_chip_4lane_m2,bench_output_latency_cycles,927
rnc_chip_4lane_m2,bench_update_cycles,7272
rnc_chip_4lane_m2,cell_area_um2,908006
rnc_chip_4lane_m2,core_area_um2,2.67902e+06
rnc_chip_4lane_m2,die_area_um2,5.58169e+06
rnc_chip_4lane_m2,excepted_endpoints,39616
rnc_chip_4lane_m2,exceptions,21
rnc_chip_4lane_m2,hold_slack_ns,0.05156
rnc_chip_4lane_m2,max_delays_ns,66.04
rnc_chip_4lane_m2,period_ns,8.68
rnc_chip_4lane_m2,power_mw,75.0452
rnc_chip_4lane_m2,setup_slack_ns,0.325534
rnc_chip_4lane_m2,synth_cells,48293
rnc_chip_4lane_m2,timed_endpoints,78505
rnc_chip_4lane_m2,wire_length_um,3.13598e+06
rnc_chip_rev2,bench_bist_cycles,5129
rnc_chip_rev2,bench_frames_end_ns,2.19227e+07
rnc_chip_rev2,bench_frames_start_ns,2.37622e+06
rnc_chip_rev2,bench_output_latency_cycles,950
rnc_chip_rev2,bench_update_cycles,9408
rnc_chip_rev2,cell_area_um2,782946
rnc_chip_rev2,core_area_um2,2.27536e+06
rnc_chip_rev2,die_area_um2,4.99254e+06
rnc_chip_rev2,excepted_endpoints,34934
rnc_chip_rev2,exceptions,21
rnc_chip_rev2,hold_slack_ns,0.051946
rnc_chip_rev2,max_delays_ns,66.04
rnc_chip_rev2,period_ns,8.68
rnc_chip_rev2,power_mw,74.1599
rnc_chip_rev2,setup_slack_ns,0.202088
rnc_chip_rev2,synth_cells,41965
rnc_chip_rev2,timed_endpoints,68489
rnc_chip_rev2,wire_length_um,2.71567e+06
