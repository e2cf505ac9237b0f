include = ["signoff/pxe_encoder.limits.toml", "signoff/pxe_encoder.sources.toml"]
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after the floorplan, so scan_in and scan_out are connected only in the layout's netlist"

[files]
synth = "build/flow/synth/pxe_encoder.v"
def = "build/flow/pnr/12_final.def"
gds = "build/flow/pnr/pxe_encoder.gds"

[[mode]]
name = "func"
sdc = ["constraints/pxe_encoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pxe_encoder.shift.sdc"]
