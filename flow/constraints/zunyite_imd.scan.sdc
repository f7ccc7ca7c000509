# Zunyite-IMD scan paths for the flow

# The flow reads this file after the functional constraints. It frees scan_en, so that the shift
# paths into every scan input are timed at the functional clock and get hold repair. Sign-off never
# reads this file.
source /opt/signoff/sdc.tcl
unset_case_analysis [get_ports scan_en]
set shift [at_mean_arrival clk]
# Shift mode times scan_en against the 40 ns shift period. Give it no outside delay here, so that
# hold repair covers its paths at the functional clock.
set_input_delay {*}$shift -max 0.0 [get_ports scan_en]
set_input_delay {*}$shift -min 0.0 [get_ports scan_en]

# Leave scan_en's setup to shift mode. Its tree meets 40 ns with ample room, and repair left to chase
# it at 7.5 ns would spend its passes on that tree.
set_false_path -setup -from [get_ports scan_en]
