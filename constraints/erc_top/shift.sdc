# erc_top scan shift mode

# Shift clock
# The control clock gate is held open by scan_en, so lite_clk is clk itself in this mode.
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

# The tag, miss and replay macros have only a typical view, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold the scan enable high, since shift mode moves the chains and nothing else.
set_case_analysis 1 [get_ports scan_en]

# Hold scan mode high, which bypasses the reset synchronizers for the tester.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the clock's mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains, from and to the tester
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester during shift
set functional_inputs [get_ports {lite_phase lkp_valid lkp_data[*] m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axis_tready s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set functional_outputs [get_ports {lkp_ready m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Resets
# The tester drives both resets straight through the scan bypass, so they carry a bound of
# three tenths of the shift period instead of a budget, and no hold check.
set_max_delay -ignore_clock_latency 3000 -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
