name,figure,value
mtb,bench_tri_per_kcycle,1661.2
mtb,bench_window_end_ns,5872.7
mtb,bench_window_start_ns,2316.7
mtb,cell_area_um2,10582.3
mtb,core_area_um2,31357.5
mtb,die_area_um2,134856
mtb,excepted_endpoints,952
mtb,exceptions,8
mtb,hold_slack_ns,0.011255
mtb,max_delays_ns,10.889
mtb,period_ns,0.889
mtb,power_mw,310.909
mtb,setup_slack_ns,0.04512
mtb,synth_cells,33145
mtb,timed_endpoints,82852
mtb,wire_length_um,1.41044e+06
mtb_eco,bench_tri_per_kcycle,1659
mtb_eco,bench_window_end_ns,5872.7
mtb_eco,bench_window_start_ns,2316.7
mtb_eco,cell_area_um2,10400.6
mtb_eco,core_area_um2,31357.5
mtb_eco,die_area_um2,134856
mtb_eco,excepted_endpoints,952
mtb_eco,exceptions,8
mtb_eco,hold_slack_ns,0.010727
mtb_eco,max_delays_ns,10.889
mtb_eco,period_ns,0.889
mtb_eco,power_mw,312.75
mtb_eco,setup_slack_ns,0.097585
mtb_eco,synth_cells,33185
mtb_eco,timed_endpoints,82854
mtb_eco,wire_length_um,1.38964e+06
mtb_tile,bench_tri_per_kcycle,1661.2
mtb_tile,bench_window_end_ns,5872.7
mtb_tile,bench_window_start_ns,2316.7
mtb_tile,cell_area_um2,5853.67
mtb_tile,core_area_um2,8966.7
mtb_tile,die_area_um2,9406.43
mtb_tile,excepted_endpoints,1216
mtb_tile,exceptions,6
mtb_tile,hold_slack_ns,0.00968
mtb_tile,max_delays_ns,10.889
mtb_tile,period_ns,0.889
mtb_tile,power_mw,9.6871
mtb_tile,setup_slack_ns,0.032159
mtb_tile,synth_cells,29032
mtb_tile,timed_endpoints,34762
mtb_tile,wire_length_um,183883
mtb_tile_eco,bench_tri_per_kcycle,1659
mtb_tile_eco,bench_window_end_ns,5872.7
mtb_tile_eco,bench_window_start_ns,2316.7
mtb_tile_eco,cell_area_um2,5885.58
mtb_tile_eco,core_area_um2,8966.7
mtb_tile_eco,die_area_um2,9406.43
mtb_tile_eco,excepted_endpoints,1216
mtb_tile_eco,exceptions,6
mtb_tile_eco,hold_slack_ns,0.009103
mtb_tile_eco,max_delays_ns,10.889
mtb_tile_eco,period_ns,0.889
mtb_tile_eco,power_mw,9.92398
mtb_tile_eco,setup_slack_ns,0.025541
mtb_tile_eco,synth_cells,28932
mtb_tile_eco,timed_endpoints,34760
mtb_tile_eco,wire_length_um,206520
