name,figure,value
engine,bench_read_bytes_per_cycle,112
engine,bench_tile_cycles,39
engine,bench_write_bytes_per_cycle,113
engine,cell_area_um2,9383.82
engine,core_area_um2,161159
engine,die_area_um2,162934
engine,excepted_endpoints,8
engine,exceptions,6
engine,hold_slack_ns,-0.018379
engine,max_delays_ns,0.909
engine,period_ns,0.909
engine,power_mw,574.895
engine,setup_slack_ns,-0.057959
engine,synth_cells,36860
engine,timed_endpoints,55868
engine,wire_length_um,1.36275e+06
engine_respin,bench_read_bytes_per_cycle,112
engine_respin,bench_tile_cycles,39
engine_respin,bench_write_bytes_per_cycle,113
engine_respin,cell_area_um2,9383.82
engine_respin,core_area_um2,161159
engine_respin,die_area_um2,162934
engine_respin,excepted_endpoints,8
engine_respin,exceptions,6
engine_respin,hold_slack_ns,-0.018353
engine_respin,max_delays_ns,0.909
engine_respin,period_ns,0.909
engine_respin,power_mw,574.899
engine_respin,setup_slack_ns,-0.057959
engine_respin,synth_cells,36860
engine_respin,timed_endpoints,55868
engine_respin,wire_length_um,1.36275e+06
slice,bench_read_bytes_per_cycle,112
slice,bench_tile_cycles,39
slice,bench_write_bytes_per_cycle,113
slice,cell_area_um2,6571.48
slice,core_area_um2,14261
slice,die_area_um2,14521.7
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.006836
slice,period_ns,0.909
slice,power_mw,66.2147
slice,setup_slack_ns,0.027219
slice,synth_cells,41789
slice,timed_endpoints,31044
slice,wire_length_um,320351
slice_respin,bench_read_bytes_per_cycle,112
slice_respin,bench_tile_cycles,39
slice_respin,bench_write_bytes_per_cycle,113
slice_respin,cell_area_um2,6571.48
slice_respin,core_area_um2,14261
slice_respin,die_area_um2,14521.7
slice_respin,excepted_endpoints,0
slice_respin,exceptions,2
slice_respin,hold_slack_ns,0.006836
slice_respin,period_ns,0.909
slice_respin,power_mw,66.2152
slice_respin,setup_slack_ns,0.027608
slice_respin,synth_cells,41554
slice_respin,timed_endpoints,31048
slice_respin,wire_length_um,320686
