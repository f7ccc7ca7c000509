# Clocks without port budgets, so every output is an unconstrained endpoint
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name axi_clk -period 15.0 -waveform {0.0 7.5} [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
