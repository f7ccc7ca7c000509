# Zunyite-IMD functional mode

# Clocks
# axi_clk is clk divided by two outside the block with rising edges aligned, so both are timed together.
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name axi_clk -period 15.0 -waveform {0.0 7.5} [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clocks enter on separate pins that the chip keeps within 0.10 ns of each other, so the paths
# between them carry that skew on top of the uncertainty, in both directions.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axi_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The chip holds scan_en and test_mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival axi_clk]

# West pixel stream
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_last}]
set_input_delay {*}$core -max 3.0 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.0 [get_ports pix_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_in_ready]

# East coefficient stream
set coefficient_outputs [get_ports coef_out_*]
set_output_delay {*}$core -max 3.0 $coefficient_outputs
set_output_delay {*}$core -min 0.0 $coefficient_outputs

# East reconstructed-pixel stream
set recon_outputs [get_ports recon_out_*]
set_output_delay {*}$core -max 3.8 $recon_outputs
set_output_delay {*}$core -min 0.0 $recon_outputs

# AXI4-Lite configuration
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$config -max 7.5 $axi_inputs
set_input_delay {*}$config -min 0.0 $axi_inputs
set_output_delay {*}$config -max 7.5 $axi_outputs
set_output_delay {*}$config -min 0.0 $axi_outputs

# Scan ports
# The chains only shift in shift mode, but the last flop of each chain still drives scan_out, so the
# ports keep the coefficient stream's budget on their chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$config -max 7.5 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 7.5 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and axi_rst_n may change at any time and reach only the data pins of the reset_sync flops in
# this mode. Each is referred to the clock it resets, but the wire is bounded instead of budgeted
# and hold is left out.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set resets [get_ports {rst_n axi_rst_n}]
set_max_delay 3.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clear paths
# Time the paths through clear pins, so that a reset of one domain reaches the other clock's
# registers as a timed path like any other between the two clocks. OpenSTA leaves them out unless
# this variable is set.
set ::sta_preset_clear_arcs_enabled 1

# A synchronized reset clears its own clock's registers at the edge that these paths end on, and
# a register without a clear may hold any value once the reset ends, as after power-up. Cut the
# paths from each reset through a clear pin and a register output to its own clock's registers.
# The four-state simulation starts every register without a clear unknown and checks that no
# control output, and no field of an output row, is unknown after reset.
set clear_pins [get_pins -hierarchical */RESET_B]
set register_outputs [get_pins -hierarchical */Q]
set_false_path -from [get_cells {u_rst_sync_core.second_stage*}] -through $clear_pins -through $register_outputs -to [get_clocks clk]
set_false_path -from [get_cells {u_rst_sync_axi.second_stage*}] -through $clear_pins -through $register_outputs -to [get_clocks axi_clk]
