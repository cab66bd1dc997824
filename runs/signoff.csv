name,figure,value
pembina_tde,bench_cycles_per_event,1.998
pembina_tde,bench_lanes,1
pembina_tde,bench_sweep_cycles,4164
pembina_tde,bench_window_end_ns,201166
pembina_tde,bench_window_start_ns,151162
pembina_tde,cell_area_um2,958134
pembina_tde,core_area_um2,2.91894e+06
pembina_tde,die_area_um2,2.99572e+06
pembina_tde,die_aspect,1.59993
pembina_tde,excepted_endpoints,1756
pembina_tde,exceptions,21
pembina_tde,hold_slack_ns,0.079791
pembina_tde,max_delays_ns,8.333
pembina_tde,period_ns,8.333
pembina_tde,power_mw,16.3012
pembina_tde,setup_slack_ns,0.828915
pembina_tde,sweep_overhead_cycles,68
pembina_tde,synth_cells,36686
pembina_tde,timed_endpoints,75835
pembina_tde,wire_length_um,3.23604e+06
pembina_tde_150,bench_cycles_per_event,1.998
pembina_tde_150,bench_lanes,1
pembina_tde_150,bench_sweep_cycles,4164
pembina_tde_150,bench_window_end_ns,162332
pembina_tde_150,bench_window_start_ns,122324
pembina_tde_150,cell_area_um2,962864
pembina_tde_150,core_area_um2,2.91894e+06
pembina_tde_150,die_area_um2,2.99572e+06
pembina_tde_150,die_aspect,1.59993
pembina_tde_150,excepted_endpoints,1756
pembina_tde_150,exceptions,21
pembina_tde_150,hold_slack_ns,0.074794
pembina_tde_150,max_delays_ns,6.667
pembina_tde_150,period_ns,6.667
pembina_tde_150,power_mw,19.7686
pembina_tde_150,setup_slack_ns,0.0817
pembina_tde_150,sweep_overhead_cycles,68
pembina_tde_150,synth_cells,36735
pembina_tde_150,timed_endpoints,75835
pembina_tde_150,wire_length_um,3.25785e+06
pembina_tde_150_split,bench_cycles_per_event,1.998
pembina_tde_150_split,bench_lanes,1
pembina_tde_150_split,bench_sweep_cycles,4164
pembina_tde_150_split,bench_window_end_ns,162332
pembina_tde_150_split,bench_window_start_ns,122324
pembina_tde_150_split,cell_area_um2,980583
pembina_tde_150_split,core_area_um2,3.22057e+06
pembina_tde_150_split,die_area_um2,3.30119e+06
pembina_tde_150_split,die_aspect,1.6
pembina_tde_150_split,excepted_endpoints,1756
pembina_tde_150_split,exceptions,21
pembina_tde_150_split,hold_slack_ns,0.075939
pembina_tde_150_split,max_delays_ns,6.667
pembina_tde_150_split,period_ns,6.667
pembina_tde_150_split,power_mw,19.6705
pembina_tde_150_split,setup_slack_ns,0.148269
pembina_tde_150_split,sweep_overhead_cycles,68
pembina_tde_150_split,synth_cells,37603
pembina_tde_150_split,timed_endpoints,77613
pembina_tde_150_split,wire_length_um,3.65689e+06
