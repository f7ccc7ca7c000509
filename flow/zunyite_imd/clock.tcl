# Zunyite-IMD clock tree

# Estimate clock wires on the upper layers that the tree routes on
set_wire_rc -clock -layer Metal4

# Build the trees with leaves of eight, the Liberty fanout limit
# Dummy loads are left out, because the tree builder finds no LEF master for its inverter here
# (CTS-0118).
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Reread the constraints so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $scan_sdc
check_constraints

# Legalize the tree and repair timing against it
legalize_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
legalize_placement
check_placement -verbose
