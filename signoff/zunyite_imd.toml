include = "signoff/zunyite_imd.limits.toml"
design = "design.json"
# the flat block holds nine macros, 47,351 cells after synthesis and 58,073 nets in the layout
# (R15), so every tool gets four times its time-out
patience = 4

# axi_clk is clk divided by two outside the block with rising edges aligned,
# and the two are timed together as synchronous clocks
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/zunyite_imd/synth.v"
odb = "build/zunyite_imd/final.odb"
gds = "build/zunyite_imd/final.gds"

# The standard cells are timed on the kit's own Liberty views (revision 0.1.4), as in the flow
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan chains are stitched after synthesis, so functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained by the flow after synthesis"

[[mode]]
name = "func"
sdc = "flow/constraints/zunyite_imd.func.sdc"

[[mode]]
name = "shift"
sdc = "flow/constraints/zunyite_imd.shift.sdc"

# Scan ports in functional mode: the last flop of each chain still drives
# scan_out, so both keep the coefficient stream's budget on their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port while shifting at 40 ns: a quarter of the period for the tester,
# the chip's pads and its routes on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10


[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-stage reset_sync on the clock it resets, for assertion as well as release"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "no register has a field at write data bits 15:10 or 30:24"
