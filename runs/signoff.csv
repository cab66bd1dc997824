name,figure,value
pembina_tde,bench_cycles_per_event,1.998
pembina_tde,bench_lanes,1
pembina_tde,bench_sweep_cycles,4164
pembina_tde,bench_window_end_ns,201166
pembina_tde,bench_window_start_ns,151162
pembina_tde,cell_area_um2,955922
pembina_tde,core_area_um2,2.91894e+06
pembina_tde,die_area_um2,2.99572e+06
pembina_tde,die_aspect,1.59993
pembina_tde,excepted_endpoints,1176
pembina_tde,exceptions,20
pembina_tde,hold_slack_ns,0.067338
pembina_tde,max_delays_ns,8.333
pembina_tde,period_ns,8.333
pembina_tde,power_mw,16.2866
pembina_tde,setup_slack_ns,0.795862
pembina_tde,sweep_overhead_cycles,68
pembina_tde,synth_cells,36656
pembina_tde,timed_endpoints,43404
pembina_tde,wire_length_um,3.22511e+06
