# Zunyite-IMD timing ECO on the routed block

# Time the routed wires
extract_wires

# Repair what routing left, touching only the nets that change
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_passes 3
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
legalize_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
