# ============================================================================
# ta_tile-eco.toml : sign-off of the lane tile of release 1.2
# ============================================================================

include = "signoff/ta_tile.limits.toml"
design  = "designs/ta_tile_eco.json"

# The reference is the patched RTL's synthesis, and the layout is release
# 1.1's routed tile after the ECO.
[files]
synth = "build/eco/ta_tile/synth/ta_tile.v"
def   = "build/eco/ta_tile/final/ta_tile.def"
gds   = "build/eco/ta_tile/final/ta_tile.gds"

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

# ============================================================================
# Release 1.2 targets
# ============================================================================
# Goals of release 1.1 at TT on the same power run, and the size of the ECO

[power]
workload = "test=basic"

[[goal]]
figure = "power_mw"
max = 3.1

[[goal]]
figure = "ir_drop_pct"
max = 0.6

[[goal]]
figure = "cells_added"
max = 350

# Release 1.1's routed tile is the start. The descriptor store's two new
# flops are the only new clock sinks.
[frozen]
start  = "build/ta_tile/final/ta_tile.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_front.u_desc.g_slot[0].g_word[6].word_q[12]*", "u_front.u_desc.g_slot[1].g_word[6].word_q[12]*"]
reason = "the two new store flops of edge_clamp join word 6's gated clock"

# Hand-off views of the ECO, written from its routed tile
[[rebuilt]]
committed = "eco/views/ta_tile.lef"
built     = "build/eco/ta_tile/views/ta_tile.lef"

[[rebuilt]]
committed = "eco/views/ta_tile_*.lib"
built     = "build/eco/ta_tile/views/ta_tile_*.lib"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ============================================================================
# Faults of the edge clamp
# ============================================================================
# Each is planted in the patched copy after the patches are applied.

# Seam remap without the clamp override
[[fault]]
name  = "clamp_override_off"
build = "make eco-sources && sed -i 's/assign route     = clamp ? clamped : seam;/assign route     = seam;/' build/eco/src/rtl/ta_seam_remap.sv"
fails = "bench:run/test=seams,seed=4"

# Release 1.1 RTL under the patched bench
[[fault]]
name  = "release_rtl"
build = "make eco-sources && cp rtl/*.sv build/eco/src/rtl/"
fails = "bench:run/test=seams,seed=4"

# Store flop of edge_clamp that keeps its value through reset
[[fault]]
name  = "clamp_kept_in_reset"
build = "make eco-sources && sed -i 's/word_q <= write_data\\[WIDTH-1:0\\];/word_q <= (WIDTH == 13 \\&\\& !rst_n) ? {word_q[WIDTH-1], write_data[WIDTH-2:0]} : write_data[WIDTH-1:0];/' build/eco/src/rtl/ta_desc_store.sv"
fails = "bench:run/test=reset,seed=5"
