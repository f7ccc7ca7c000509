# The functional constraints plus a budget on a port that the block does not have
source flow/constraints/zunyite_imd.func.sdc
set_input_delay -clock clk -max 3.0 [get_ports pix_in_sideband]
