# erc_column functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 6 [get_clocks clk]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [get_clocks clk]

# Functional mode
# Scan shifts only in the shift mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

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

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the clock's mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Row access at C2, after the top's tag compare and way select, into the access register
set access_ports [get_ports {access_read access_write access_set[*] access_way[*]}]
set_input_delay {*}$outside -max 700 $access_ports
set_input_delay {*}$outside -min 0 $access_ports

# Row attributes, fill bus and drain control, into the column's boundary registers
set register_ports [get_ports {row_bank row_first row_anchor[*] fill_valid fill_beat[*] fill_data[*] drain_valid drain_bank drain_group[*] drain_anchor[*]}]
set_input_delay {*}$outside -max 300 $register_ports
set_input_delay {*}$outside -min 0 $register_ports

# Hold, from the top's bag control registers to the row and bank clock gates
# Bag control sits in the middle of the strip, at most 150 um from a column's pins.
set_input_delay {*}$outside -max 200 [get_ports hold]
set_input_delay {*}$outside -min 0 [get_ports hold]

# Result lanes, through the top's beat multiplexer to m_axis_tdata
set_output_delay {*}$outside -max 480 [get_ports {result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_data[*]}]

# Reset, index and scan
set control_ports [get_ports {rst_n column_index[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 300 $control_ports
set_input_delay {*}$outside -min 0 $control_ports
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
