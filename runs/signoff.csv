name,figure,value
sru,bench_cycles,155297
sru,bench_input_cycles_per_pixel,8
sru,bench_lag_excess_cycles,132
sru,cell_area_um2,15009.1
sru,core_area_um2,82136.2
sru,die_area_um2,84667.9
sru,excepted_endpoints,0
sru,exceptions,2
sru,hold_slack_ns,0.010058
sru,period_ns,0.714
sru,pixel_rate_mpps,175.07
sru,power_mw,57.9056
sru,setup_slack_ns,0.019087
sru,synth_cells,85733
sru,timed_endpoints,109715
sru,wire_length_um,1.08401e+06
sru_frame_end,bench_cycles,155297
sru_frame_end,bench_input_cycles_per_pixel,8
sru_frame_end,bench_lag_excess_cycles,132
sru_frame_end,cell_area_um2,15253.2
sru_frame_end,core_area_um2,82136.2
sru_frame_end,die_area_um2,84667.9
sru_frame_end,excepted_endpoints,0
sru_frame_end,exceptions,2
sru_frame_end,hold_slack_ns,0.01004
sru_frame_end,period_ns,0.714
sru_frame_end,pixel_rate_mpps,175.07
sru_frame_end,power_mw,58.2202
sru_frame_end,setup_slack_ns,0.024882
sru_frame_end,synth_cells,86489
sru_frame_end,timed_endpoints,110039
sru_frame_end,wire_length_um,1.10488e+06
sru_range,bench_cycles,155297
sru_range,bench_input_cycles_per_pixel,8
sru_range,bench_lag_excess_cycles,132
sru_range,cell_area_um2,15135.9
sru_range,core_area_um2,82136.2
sru_range,die_area_um2,84667.9
sru_range,excepted_endpoints,0
sru_range,exceptions,2
sru_range,hold_slack_ns,0.01004
sru_range,period_ns,0.714
sru_range,pixel_rate_mpps,175.07
sru_range,power_mw,58.1063
sru_range,setup_slack_ns,0.025252
sru_range,synth_cells,86108
sru_range,timed_endpoints,109815
sru_range,wire_length_um,1.09824e+06
sru_spare,bench_cycles,155297
sru_spare,bench_input_cycles_per_pixel,8
sru_spare,bench_lag_excess_cycles,132
sru_spare,cell_area_um2,15253.2
sru_spare,core_area_um2,82136.2
sru_spare,die_area_um2,84667.9
sru_spare,excepted_endpoints,0
sru_spare,exceptions,2
sru_spare,hold_slack_ns,0.01004
sru_spare,period_ns,0.714
sru_spare,pixel_rate_mpps,175.07
sru_spare,power_mw,58.22
sru_spare,setup_slack_ns,0.024883
sru_spare,synth_cells,86108
sru_spare,timed_endpoints,110037
sru_spare,wire_length_um,1.1047e+06
