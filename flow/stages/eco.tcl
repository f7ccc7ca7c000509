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
