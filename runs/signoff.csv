name,figure,value
erc_column,bench_cycles,2160
erc_column,bench_hit_rows_per_cycle,1
erc_column,bench_hit_window_end_ns,2932.7
erc_column,bench_hit_window_start_ns,894
erc_column,cell_area_um2,4581.47
erc_column,core_area_um2,13571.6
erc_column,die_area_um2,13875.8
erc_column,excepted_endpoints,0
erc_column,exceptions,2
erc_column,hold_slack_ns,0.004358
erc_column,period_ns,0.943
erc_column,power_mw,54.685
erc_column,setup_slack_ns,0.009987
erc_column,synth_cells,26183
erc_column,timed_endpoints,21888
erc_column,wire_length_um,230731
erc_column_eco,bench_cycles,2160
erc_column_eco,bench_hit_rows_per_cycle,1
erc_column_eco,bench_hit_window_end_ns,2932.7
erc_column_eco,bench_hit_window_start_ns,894
erc_column_eco,cell_area_um2,4629.89
erc_column_eco,changed_cells_pct,1.90773
erc_column_eco,core_area_um2,13571.6
erc_column_eco,die_area_um2,13875.8
erc_column_eco,excepted_endpoints,0
erc_column_eco,exceptions,2
erc_column_eco,hold_slack_ns,0.004243
erc_column_eco,period_ns,0.943
erc_column_eco,power_mw,54.8011
erc_column_eco,setup_slack_ns,0.005963
erc_column_eco,synth_cells,26183
erc_column_eco,timed_endpoints,21888
erc_column_eco,wire_length_um,230460
erc_top,bench_cycles,2160
erc_top,bench_hit_rows_per_cycle,1
erc_top,bench_hit_window_end_ns,2932.7
erc_top,bench_hit_window_start_ns,894
erc_top,cell_area_um2,3770.1
erc_top,core_area_um2,80913.2
erc_top,die_area_um2,81532.2
erc_top,excepted_endpoints,3390
erc_top,exceptions,8
erc_top,hold_slack_ns,0.004012
erc_top,max_delays_ns,3.943
erc_top,period_ns,0.943
erc_top,power_mw,258.4
erc_top,setup_slack_ns,0.00394
erc_top,synth_cells,21230
erc_top,timed_endpoints,18895
erc_top,wire_length_um,303363
erc_top_eco,bench_cycles,2160
erc_top_eco,bench_hit_rows_per_cycle,1
erc_top_eco,bench_hit_window_end_ns,2932.7
erc_top_eco,bench_hit_window_start_ns,894
erc_top_eco,cell_area_um2,3650.66
erc_top_eco,changed_cells_pct,2.27988
erc_top_eco,core_area_um2,80913.2
erc_top_eco,die_area_um2,81532.2
erc_top_eco,excepted_endpoints,3390
erc_top_eco,exceptions,8
erc_top_eco,hold_slack_ns,0.00371
erc_top_eco,max_delays_ns,3.943
erc_top_eco,period_ns,0.943
erc_top_eco,power_mw,258.555
erc_top_eco,setup_slack_ns,-0.015562
erc_top_eco,synth_cells,21230
erc_top_eco,timed_endpoints,18895
erc_top_eco,wire_length_um,303951
