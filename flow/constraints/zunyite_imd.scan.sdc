# Zunyite-IMD scan paths for the flow

# The flow reads this file after the functional constraints. It frees scan_en, so that the shift
# paths into every scan input are timed at the functional clock and get hold repair. Sign-off's
# shift mode holds scan_en by case analysis instead and never reads this file.
source /opt/signoff/sdc.tcl
unset_case_analysis [get_ports scan_en]
set shift [at_mean_arrival clk]
# The tester sets scan_en a whole shift period ahead of the next edge, and shift mode times it at
# 40 ns. Give it no outside delay here, so that repair does not chase a 7.5 ns scan_en tree.
set_input_delay {*}$shift -max 0.0 [get_ports scan_en]
set_input_delay {*}$shift -min 0.0 [get_ports scan_en]

# scan_en is free here only for the hold repair of the shift paths. Both sign-off modes hold it by
# case analysis (0 in func, 1 in shift), so its own setup paths exist in neither mode, and repair
# left to chase them at 7.5 ns would spend its passes on the scan_en tree.
set_false_path -setup -from [get_ports scan_en]
