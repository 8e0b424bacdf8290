name,figure,value
ebro_acq,bench_eq_lanes,2
ebro_acq,bench_eq_output_cycles,32
ebro_acq,cell_area_um2,1.13952e+06
ebro_acq,core_area_um2,3.33659e+06
ebro_acq,die_area_um2,3.41856e+06
ebro_acq,eq_cycles_over_target,0
ebro_acq,excepted_endpoints,26
ebro_acq,exceptions,12
ebro_acq,hold_slack_ns,0.058496
ebro_acq,max_delays_ns,26.851
ebro_acq,period_ns,8.333
ebro_acq,power_mw,67.1552
ebro_acq,setup_slack_ns,0.521407
ebro_acq,synth_cells,125635
ebro_acq,timed_endpoints,33252
ebro_acq,wire_length_um,3.77067e+06
