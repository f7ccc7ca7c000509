# Zunyite-IMD scan shift mode

# Clocks
# The chip bypasses its divider in test mode, so both clocks shift at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# test_mode stays 1 for the whole test. scan_en is left free and timed below, since it changes
# between the last shift edge and the capture edge.
set_case_analysis 1 [get_ports test_mode]

# Resets
# test_mode routes rst_n and axi_rst_n straight to every flop, so the tester holds both released
# while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival axi_clk]

# Scan chains
# A quarter of the shift period covers the tester's skew and the chip's pad and route to the block.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$config -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# Scan enable
# The tester changes scan_en a whole shift period ahead of the next edge, after the same quarter
# period outside as the chains. It reaches every scan flop and clock gate of both clocks.
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$config -max 10.0 [get_ports scan_en] -add_delay
set_input_delay {*}$config -min 0.0 [get_ports scan_en] -add_delay

# Functional ports
# Nothing strobes the functional ports while shifting. They keep the scan budget so that every
# register output that reaches them is still bounded.
set core_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_last}]
set core_outputs [get_ports {pix_in_ready coef_out_* recon_out_*}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$config -max 10.0 $axi_inputs
set_input_delay {*}$config -min 0.0 $axi_inputs
set_output_delay {*}$config -max 10.0 $axi_outputs
set_output_delay {*}$config -min 0.0 $axi_outputs
