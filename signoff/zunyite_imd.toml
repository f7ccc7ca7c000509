include = "signoff/zunyite_imd.limits.toml"
design = "design.json"

[files]
synth = "build/zunyite_imd/synth.v"
odb = "build/zunyite_imd/final.odb"
gds = "build/zunyite_imd/final.gds"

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
