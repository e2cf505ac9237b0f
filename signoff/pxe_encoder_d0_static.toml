include = ["signoff/pxe_encoder_d0.limits.toml", "signoff/pxe_encoder_d0.sources.toml"]
name = "pxe_encoder_d0_static"

# The static run builds all 4,000 tiles to lossless before its window, and its activity comes from the final
# netlist, which took over the 40 minutes that the tool allows by default.
patience = 3
design = "designs/pxe_encoder_d0_static.json"

[vars]
build = "build/d0"

[files]
synth = "$build/synth/pxe_encoder.v"
def = "$build/pnr/12_final.def"
gds = "$build/pnr/pxe_encoder.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after the floorplan, so scan_in and scan_out are connected only in the layout's netlist"

[[mode]]
name = "func"
sdc = ["constraints/pxe_encoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pxe_encoder.shift.sdc"]

# POWER ON A STATIC SCREEN
# Only the power group is run from this file. The run +test=static of D0's bench builds a 2560x1600 screen to lossless,
# every tile sent, and the window is the static screen that follows while detection sweeps.
[power]
workload = "test=static"
from_ns = "static_from_ns"
to_ns = "static_to_ns"
