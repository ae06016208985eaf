# ============================================================================
# ta_tile.toml : sign-off configuration of the lane tile
# ============================================================================

include = "signoff/ta_tile.limits.toml"
design  = "designs/ta_tile.json"

[files]
synth = "build/ta_tile/synth/ta_tile.v"
def   = "build/ta_tile/final/ta_tile.def"
gds   = "build/ta_tile/final/ta_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ta_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ta_tile.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
