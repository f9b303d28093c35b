# Heron-SDIRX, revision A: the implementation's part of the sign-off configuration
include = "signoff/heron_sdirx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/heron_sdirx.def"
gds = "build/flow/final/heron_sdirx.gds"

[[mode]]
name = "func"
sdc = ["constraints/heron_sdirx.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/heron_sdirx.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
