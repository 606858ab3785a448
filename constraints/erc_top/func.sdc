# erc_top functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# Control clock
# u_lite_gate passes every other clk pulse, so lite_clk rises on clk edges 1, 5, 9 and falls on
# edges 2, 6, 10: the period is 1886 ps with one clk high phase.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_lite_gate.u_icg/GCLK]

set_clock_uncertainty -setup 28 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 6 [get_clocks {clk lite_clk}]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [get_clocks {clk lite_clk}]

# Functional mode
# Scan shifts only in the shift mode, so the scan enable and the scan mode are held low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag, miss and replay macros have only a typical view, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the clocks' mean arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Lookup port, from the distributor across the die
set_input_delay {*}$core_outside -max 470 [get_ports {lkp_valid lkp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {lkp_valid lkp_data[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports lkp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lkp_ready]

# AXI4 read master, to the adjacent NoC router
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$core_outside -max 380 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 380 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AXI4-Stream result, to the adjacent NoC router
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 380 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite control registers
set lite_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$lite_outside -max 850 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max 850 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# Clock phase and scan, from the clock controller and the tester
set control_inputs [get_ports {lite_phase scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 470 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets assert asynchronously and are released through erc_reset_sync, so they carry a
# bound of one core cycle to the synchronizers and the scan bypass instead of a budget, and no
# hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
