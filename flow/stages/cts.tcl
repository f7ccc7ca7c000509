# Clock tree stage
source flow/zunyite_imd/setup.tcl
foreach library [lsort [glob flow/lib/*.tcl]] { source $library }

# Take the thread count from make's command line
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set func_sdc $::env(FUNC_SDC)
file mkdir $report_dir

open_stage $::env(STAGE_INPUT)
check_constraints
set_dont_use $layout_dont_use
source flow/zunyite_imd/clock.tcl

# Report the tree and timing at both corners
estimate_parasitics -placement
set report $report_dir/cts_timing.rpt
tee -file $report -quiet [list report_clock_skew -digits 3]
tee -file $report -append -quiet [list report_clock_latency -digits 3]
tee -file $report -append -quiet [list report_tns -digits 3]
tee -file $report -append -quiet [list report_wns -digits 3]
tee -file $report -append [list report_worst_slack -max -digits 3]
tee -file $report -append [list report_worst_slack -min -digits 3]
tee -file $report -append -quiet [list report_checks -path_delay max -corner slow -group_path_count 3 -digits 3]
tee -file $report -append -quiet [list report_checks -path_delay min -corner fast -group_path_count 3 -digits 3]

write_db $::env(STAGE_OUTPUT)
