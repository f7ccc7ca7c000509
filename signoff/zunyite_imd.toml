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
