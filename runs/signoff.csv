name,figure,value
erc_column,bench_cycles,2160
erc_column,bench_hit_rows_per_cycle,1
erc_column,bench_hit_window_end_ns,2932.7
erc_column,bench_hit_window_start_ns,894
erc_column,cell_area_um2,4550.48
erc_column,core_area_um2,13571.6
erc_column,die_area_um2,13875.8
erc_column,excepted_endpoints,0
erc_column,exceptions,2
erc_column,hold_slack_ns,-0.023693
erc_column,period_ns,0.943
erc_column,power_mw,53.7125
erc_column,setup_slack_ns,-0.069006
erc_column,synth_cells,26105
erc_column,timed_endpoints,21388
erc_column,wire_length_um,221950
