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
