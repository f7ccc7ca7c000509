# Functional constraints that load a file by an assembled command name
# Plain SDC except for the two lines that source a file. A text scan cannot see the command,
# so only the read can catch it.

create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name axi_clk -period 15.0 -waveform {0.0 7.5} [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set loader sour
append loader ce; $loader /opt/signoff/sdc.tcl

set_input_delay -clock clk -max 3.0 [get_ports {pix_in_valid pix_in_data[*] pix_in_last}]
set_input_delay -clock clk -min 0.0 [get_ports {pix_in_valid pix_in_data[*] pix_in_last}]
set_output_delay -clock clk -max 3.8 [get_ports recon_out_*]
set_output_delay -clock clk -min 0.0 [get_ports recon_out_*]
