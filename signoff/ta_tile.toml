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

# ============================================================================
# Port budgets of the tile
# ============================================================================
# Derived in the constraints document from the block's floorplan.

# Lane data from the block's port registers to the registers beside the pins
[[timing.port]]
name = ["pix_data*"]
modes = ["func"]
input_ns = [0.0, 0.640]

# Lane handshake, read by the ingress count and pipeline enable logic
[[timing.port]]
name = ["pix_valid", "pix_slot"]
modes = ["func"]
input_ns = [0.0, 0.580]

# Reset register and scan enable of the block's north strip
[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.533]

# Skid-empty flop of the block, read unregistered by the request register
[[timing.port]]
name = ["req_accept"]
modes = ["func"]
input_ns = [0.0, 0.267]

# Lane outputs from the registers beside the pins to the block's registers
[[timing.port]]
name = ["pix_credit", "slot_busy*", "req_valid", "req_data*"]
modes = ["func"]
output_ns = [0.0, 0.680]

# Descriptor and scan chains to the neighbour tile across the gap
[[timing.port]]
name = ["cfg_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["cfg_out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]

# Every port in scan shift, at half the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Power goal of release 1.1 at TT on the workload
[[goal]]
figure = "power_mw"
max = 3.1

# Hand-off views, written by the flow from the routed tile
[[rebuilt]]
committed = "views/ta_tile.lef"
built     = "build/ta_tile/views/ta_tile.lef"

[[rebuilt]]
committed = "views/ta_tile_*.lib"
built     = "build/ta_tile/views/ta_tile_*.lib"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
