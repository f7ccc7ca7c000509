# Zunyite-IMD scan paths for the flow

# The flow reads this file after the functional constraints. It frees scan_en, so that the shift
# paths into every scan input are timed at the functional clock and get hold repair. Sign-off's
# shift mode holds scan_en by case analysis instead and never reads this file.
source /opt/signoff/sdc.tcl
unset_case_analysis [get_ports scan_en]
set shift [at_mean_arrival clk]
set_input_delay {*}$shift -max 3.0 [get_ports scan_en]
set_input_delay {*}$shift -min 0.0 [get_ports scan_en]
