# erc_column scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 6 [get_clocks clk]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold the scan enable high, since shift mode moves the chains and nothing else.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the clock's mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains, from and to the tester through the top
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the top during shift
set functional_inputs [get_ports {rst_n column_index[*] access_* row_* hold fill_* drain_*}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 [get_ports {result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_data[*]}]
