# Routing stage
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }

# Take the thread count from make's command line
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set func_sdc $::env(FUNC_SDC)
file mkdir $report_dir

set ::clock_tree_built 1
open_stage $::env(STAGE_INPUT)
set_dont_use $layout_dont_use

# Keep signals on Metal2 to Metal5 and thin out the crowded lower layers
# Metal3 keeps more than the stock half, because the mouths of the bank channels need it for the
# select outputs, the write data and the addresses.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, then protect long nets against antenna damage
# The few gcells left over at the bank column's edges go to the detailed router, and the overflow
# passes are capped because every antenna repair round reroutes with them.
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -congestion_iterations $congestion_iterations -verbose
dissolve_fences
set read_masters [read_masters]

# Repair slew, capacitance and setup on the global routes, and route the changed nets again
# Placement estimates miss the detours that the routes take through the bank channels.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
set held [hold_reads $read_masters]
detailed_placement -max_displacement $max_displacement
release_reads $held
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -max_passes $route_repair_passes
global_route -start_incremental
set held [hold_reads $read_masters]
detailed_placement -max_displacement $max_displacement
release_reads $held
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_dont_use $antenna_diode
set held [hold_reads $read_masters]
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -allow_congestion
release_reads $held
check_placement -verbose

# Fill the rows without decap cells before routing, so that the router sees the fill
filler_placement $fill_cells
global_connect

# Route in detail
route_with_antenna_repair $report_dir/route_drc.rpt $report_dir/antenna.rpt

write_db $::env(STAGE_OUTPUT)

# Extract the routed wires for the ECO only after the database is written, since extraction drops
# the router's patches
extract_wires
write_corner_spefs $build_dir/route
