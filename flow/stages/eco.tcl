# ECO stage
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }

# Take the thread count from make's command line
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set func_sdc $::env(FUNC_SDC)
file mkdir $report_dir

set ::clock_tree_built 1
open_stage $::env(STAGE_INPUT)
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/zunyite_imd/eco.tcl

write_db $::env(STAGE_OUTPUT)

# Extract the repaired block for the next round only after the database is written, since
# extraction drops the router's patches
extract_wires
write_corner_spefs $build_dir/$eco_output
