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
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, then protect long nets against antenna damage
# A few gcells at the bank column's channel mouths stay one track over, which is left to the
# detailed router.
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
unset_dont_use $antenna_diode
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

write_db $::env(STAGE_OUTPUT)
