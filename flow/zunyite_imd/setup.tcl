# Zunyite-IMD flow settings

# Design
set design zunyite_imd
set mode_lanes 5
set reset_ports {rst_n axi_rst_n}
set clock_ports {clk axi_clk}
set threads 8
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/zunyite_imd"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The cells are timed with the kit's own Liberty views (revision 0.1.4), the views that sign-off
# names for each corner. Their input pins carry a capacitance range, and the timer loads the upper
# end for setup and the lower end for hold.
set cell_lib_dir $kit/sg13g2_stdcell/lib
set cell_lib(typ) $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(slow) $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib

# Released SRAM views, without the withdrawn macro
set sram_dir build/kit/sram
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
set withdrawn_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set mode_master RM_IHPSG13_1P_256x48_c2_bm_bist
set context_master RM_IHPSG13_1P_64x64_c2_bm_bist
set inbuf_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_masters [list $bank_master $mode_master $context_master $inbuf_master]

# Constraints
set func_sdc flow/constraints/zunyite_imd.func.sdc
set shift_sdc flow/constraints/zunyite_imd.shift.sdc
set scan_sdc flow/constraints/zunyite_imd.scan.sdc

# Synthesis
set clock_period_ps 7500
set abc_script flow/zunyite_imd/abc.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set tie_hi {sg13g2_tiehi L_HI}
set tie_lo {sg13g2_tielo L_LO}
set tie_fanout 8

# Scan
set scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_chains 8
set scan_axi_chain 7

# Floorplan
set utilization 0.53
set utilization_tolerance 0.02
set tree_and_repair 1.15
set aspect_ratio 2.0
set core_width 2464.32
set core_height 1232.28
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin 11.34
set halo 20.0
set channel 60.0
set pair_gap 20.0
set column_west 100.0
set mode_offset 120.0
set inbuf_offset 160.0
set read_region_width 60.0
set read_region_density 0.5
set channel_fill 0.85
set mouth_margin 2.0
set pin_layer(side) Metal3
set pin_layer(north) Metal2

# Power grid
set rail_width 0.44
set strap_width(TopMetal1) 2.2
set strap_pitch(TopMetal1) 50.4
set sram_strap_width 1.6
set sram_strap_spacing 2.0
set sram_strap_pitch 15.0

# Placement
set place_density 0.60
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set scan_band 40.0
set channel_driver sg13g2_buf_8
set channel_input_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_4
set max_displacement {1500 300}
set port_region_height 120.0
set port_region_density 0.5
set setup_margin 0.0
set antenna_diode sg13g2_antennanp
set tie_share_distance 20.0
set select_register_pattern u_nbr_store.u_pair?_select.lower_q*
set select_group 16

# Clock tree
set hold_margin 0.04
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_gate_diameter 150
set cts_leaf_slew 0.2
set cts_leaf_span 100
set cts_leaf_reach 200
set cts_gate_reach 60
set cts_leaf_buffer sg13g2_buf_4
set cts_split_buffer sg13g2_buf_8
set cts_buffer_distance 300
set sram_clock_buffer sg13g2_buf_8
set bank_clock_buffer sg13g2_buf_8
set sram_clock_tolerance 0.1
set bank_clock_lead 0.3
set port_clock_window 0.25
set gate_balance_tolerance 0.1
array set axi_delay_cells {long sg13g2_dlygate4sd3_1 short sg13g2_buf_2}

# Routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}
set layer_adjustment {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set congestion_iterations 15
set route_slew_margin 20
set route_cap_margin 20
# Repair on the global routes is the last with working buffer moves: the ECO's repair on extracted
# wires failed every rebuffering (RSZ-0075) in R12. Five passes left 25 endpoints at -0.347 ns
# there, so repair runs longer and aims past zero.
set route_setup_margin 0.05
set route_repair_passes 20
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Setup repair aims 0.02 ns past the 0.10 ns of setup margin that the block is closed to, since
# R15's second round read +0.025 ns on its estimates and +0.035 ns extracted.
set eco_setup_margin 0.12
# Sign-off read hold 21 ps worse than this stage's own timing behind scan_in[1] in R12 (-0.002 ns
# against +0.019 ns), so hold is repaired with twice the old margin.
set eco_hold_margin 0.04
# The hold round's delay cell, and the setup slack that a pin must have to take one
set eco_hold_cell sg13g2_dlygate4sd3_1
set eco_hold_setup_room 1.5
set eco_slew_margin 20
# A driver on a missing path with more slew than this at slow gets a buffer beside it (see the ECO)
# In R18 two sg13g2_o21ai_1 cells of lane 4's cost adder drove 0.72 ns and 0.58 ns of slew on the
# worst endpoint once its buffer chain was gone.
set eco_weak_slew 0.5
set eco_weak_buffer sg13g2_buf_4
set eco_cap_margin 20
# Runs of fanout-one repair buffers at least this long, whose driver and load lie within the
# reach, are removed from short paths (see the ECO)
set eco_chain_length 3
set eco_chain_reach 50.0
# Ports whose registers must stay within the port window of the mean clock, and the lateness
# of the net that a late one behind a clock gate may move to (see the ECO)
set eco_port_registers {pix_in_* coef_out_* recon_out_* scan_in* scan_out*}
set eco_port_lateness 0.3

# Finishing
set supply_volts 1.2
