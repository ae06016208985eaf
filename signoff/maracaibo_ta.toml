# ============================================================================
# maracaibo_ta.toml : sign-off configuration of the block top
# ============================================================================

include = "signoff/maracaibo_ta.limits.toml"
design  = "designs/maracaibo_ta.json"
patience = 4

[files]
synth = "build/maracaibo_ta/synth/maracaibo_ta.v"
def   = "build/maracaibo_ta/final/maracaibo_ta.def"
gds   = "build/maracaibo_ta/final/maracaibo_ta.gds"

[[mode]]
name = "func"
sdc  = ["constraints/maracaibo_ta.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/maracaibo_ta.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "ta_tile"
lef  = "views/ta_tile.lef"
gds  = "build/ta_tile/final/ta_tile.gds"
lib  = { slow = "views/ta_tile_ss.lib", typical = "views/ta_tile_tt.lib", fast = "views/ta_tile_ff.lib" }

# Scan ports in the functional mode, where they are held still; timed as
# distant inputs and outputs, like the shader port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
