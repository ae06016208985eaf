# ============================================================================
# maracaibo_ta.toml : sign-off configuration of the block top
# ============================================================================

include = "signoff/maracaibo_ta.limits.toml"
design  = "designs/maracaibo_ta_eco.json"
patience = 4

# The top of release 1.3 on the tile of release 1.2, whose RTL has the
# edge clamp of the ECO's patch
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
name   = "ta_tile"
lef    = "eco/views/ta_tile.lef"
gds    = "build/eco/ta_tile/final/ta_tile.gds"
lib    = { slow = "eco/views/ta_tile_ss.lib", typical = "eco/views/ta_tile_tt.lib", fast = "eco/views/ta_tile_ff.lib" }
report = "build/eco/signoff/ta_tile/report.json"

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

# Goals of release 1.3: power at TT on the workload run, and a static drop
# that leaves 0.1 point of the top's 1.4% share on each rail
[[goal]]
figure = "power_mw"
max = 89.5

[[goal]]
figure = "ir_drop_pct"
max = 1.30

# ============================================================================
# Faults of the edge clamp
# ============================================================================

# Seam remap of every tile without the clamp override
[[fault]]
name  = "clamp_override_off"
build = "make eco-sources && sed -i 's/assign route     = clamp ? clamped : seam;/assign route     = seam;/' build/eco/src/rtl/ta_seam_remap.sv"
fails = "bench:run/test=seams,seed=2"

# Bump sites as feed points for the drop analysis, on each M9 strap under a
# bump's pad where it crosses an M8 strap of its own net, or at the pad's
# centre over the lane band where no M8 strap lies under it. The final
# stage (flow/top/finish.tcl) writes the same points beside the layout.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 5.000, 3.440],
    ["M9", 5.000, 5.528],
    ["M9", 5.000, 7.616],
    ["M9", 5.000, 11.320],
    ["M9", 5.000, 13.408],
    ["M9", 5.000, 15.496],
    ["M9", 5.000, 17.584],
    ["M9", 5.000, 64.818],
    ["M9", 5.000, 104.778],
    ["M9", 5.000, 159.990],
    ["M9", 5.000, 208.424],
    ["M9", 5.000, 210.512],
    ["M9", 11.000, 3.440],
    ["M9", 11.000, 5.528],
    ["M9", 11.000, 7.616],
    ["M9", 11.000, 11.320],
    ["M9", 11.000, 13.408],
    ["M9", 11.000, 15.496],
    ["M9", 11.000, 17.584],
    ["M9", 11.000, 64.818],
    ["M9", 11.000, 104.778],
    ["M9", 11.000, 159.990],
    ["M9", 11.000, 208.424],
    ["M9", 11.000, 210.512],
    ["M9", 17.000, 3.440],
    ["M9", 17.000, 5.528],
    ["M9", 17.000, 7.616],
    ["M9", 17.000, 11.320],
    ["M9", 17.000, 13.408],
    ["M9", 17.000, 15.496],
    ["M9", 17.000, 17.584],
    ["M9", 17.000, 64.818],
    ["M9", 17.000, 104.778],
    ["M9", 17.000, 159.990],
    ["M9", 17.000, 208.424],
    ["M9", 17.000, 210.512],
    ["M9", 55.000, 3.440],
    ["M9", 55.000, 5.528],
    ["M9", 55.000, 7.616],
    ["M9", 55.000, 11.320],
    ["M9", 55.000, 13.408],
    ["M9", 55.000, 15.496],
    ["M9", 55.000, 17.584],
    ["M9", 55.000, 64.818],
    ["M9", 55.000, 104.778],
    ["M9", 55.000, 159.990],
    ["M9", 55.000, 208.424],
    ["M9", 55.000, 210.512],
    ["M9", 61.000, 3.440],
    ["M9", 61.000, 5.528],
    ["M9", 61.000, 7.616],
    ["M9", 61.000, 11.320],
    ["M9", 61.000, 13.408],
    ["M9", 61.000, 15.496],
    ["M9", 61.000, 17.584],
    ["M9", 61.000, 64.818],
    ["M9", 61.000, 104.778],
    ["M9", 61.000, 159.990],
    ["M9", 61.000, 208.424],
    ["M9", 61.000, 210.512],
    ["M9", 67.000, 3.440],
    ["M9", 67.000, 5.528],
    ["M9", 67.000, 7.616],
    ["M9", 67.000, 11.320],
    ["M9", 67.000, 13.408],
    ["M9", 67.000, 15.496],
    ["M9", 67.000, 17.584],
    ["M9", 67.000, 64.818],
    ["M9", 67.000, 104.778],
    ["M9", 67.000, 159.990],
    ["M9", 67.000, 208.424],
    ["M9", 67.000, 210.512],
    ["M9", 105.000, 3.440],
    ["M9", 105.000, 5.528],
    ["M9", 105.000, 7.616],
    ["M9", 105.000, 11.320],
    ["M9", 105.000, 13.408],
    ["M9", 105.000, 15.496],
    ["M9", 105.000, 17.584],
    ["M9", 105.000, 64.818],
    ["M9", 105.000, 104.778],
    ["M9", 105.000, 159.990],
    ["M9", 105.000, 208.424],
    ["M9", 105.000, 210.512],
    ["M9", 111.000, 3.440],
    ["M9", 111.000, 5.528],
    ["M9", 111.000, 7.616],
    ["M9", 111.000, 11.320],
    ["M9", 111.000, 13.408],
    ["M9", 111.000, 15.496],
    ["M9", 111.000, 17.584],
    ["M9", 111.000, 64.818],
    ["M9", 111.000, 104.778],
    ["M9", 111.000, 159.990],
    ["M9", 111.000, 208.424],
    ["M9", 111.000, 210.512],
    ["M9", 117.000, 3.440],
    ["M9", 117.000, 5.528],
    ["M9", 117.000, 7.616],
    ["M9", 117.000, 11.320],
    ["M9", 117.000, 13.408],
    ["M9", 117.000, 15.496],
    ["M9", 117.000, 17.584],
    ["M9", 117.000, 64.818],
    ["M9", 117.000, 104.778],
    ["M9", 117.000, 159.990],
    ["M9", 117.000, 208.424],
    ["M9", 117.000, 210.512],
    ["M9", 155.000, 3.440],
    ["M9", 155.000, 5.528],
    ["M9", 155.000, 7.616],
    ["M9", 155.000, 11.320],
    ["M9", 155.000, 13.408],
    ["M9", 155.000, 15.496],
    ["M9", 155.000, 17.584],
    ["M9", 155.000, 64.818],
    ["M9", 155.000, 104.778],
    ["M9", 155.000, 159.990],
    ["M9", 155.000, 208.424],
    ["M9", 155.000, 210.512],
    ["M9", 161.000, 3.440],
    ["M9", 161.000, 5.528],
    ["M9", 161.000, 7.616],
    ["M9", 161.000, 11.320],
    ["M9", 161.000, 13.408],
    ["M9", 161.000, 15.496],
    ["M9", 161.000, 17.584],
    ["M9", 161.000, 64.818],
    ["M9", 161.000, 104.778],
    ["M9", 161.000, 159.990],
    ["M9", 161.000, 208.424],
    ["M9", 161.000, 210.512],
    ["M9", 167.000, 3.440],
    ["M9", 167.000, 5.528],
    ["M9", 167.000, 7.616],
    ["M9", 167.000, 11.320],
    ["M9", 167.000, 13.408],
    ["M9", 167.000, 15.496],
    ["M9", 167.000, 17.584],
    ["M9", 167.000, 64.818],
    ["M9", 167.000, 104.778],
    ["M9", 167.000, 159.990],
    ["M9", 167.000, 208.424],
    ["M9", 167.000, 210.512],
    ["M9", 205.000, 3.440],
    ["M9", 205.000, 5.528],
    ["M9", 205.000, 7.616],
    ["M9", 205.000, 11.320],
    ["M9", 205.000, 13.408],
    ["M9", 205.000, 15.496],
    ["M9", 205.000, 17.584],
    ["M9", 205.000, 64.818],
    ["M9", 205.000, 104.778],
    ["M9", 205.000, 159.990],
    ["M9", 205.000, 208.424],
    ["M9", 205.000, 210.512],
    ["M9", 211.000, 3.440],
    ["M9", 211.000, 5.528],
    ["M9", 211.000, 7.616],
    ["M9", 211.000, 11.320],
    ["M9", 211.000, 13.408],
    ["M9", 211.000, 15.496],
    ["M9", 211.000, 17.584],
    ["M9", 211.000, 64.818],
    ["M9", 211.000, 104.778],
    ["M9", 211.000, 159.990],
    ["M9", 211.000, 208.424],
    ["M9", 211.000, 210.512],
    ["M9", 217.000, 3.440],
    ["M9", 217.000, 5.528],
    ["M9", 217.000, 7.616],
    ["M9", 217.000, 11.320],
    ["M9", 217.000, 13.408],
    ["M9", 217.000, 15.496],
    ["M9", 217.000, 17.584],
    ["M9", 217.000, 64.818],
    ["M9", 217.000, 104.778],
    ["M9", 217.000, 159.990],
    ["M9", 217.000, 208.424],
    ["M9", 217.000, 210.512],
    ["M9", 255.000, 3.440],
    ["M9", 255.000, 5.528],
    ["M9", 255.000, 7.616],
    ["M9", 255.000, 11.320],
    ["M9", 255.000, 13.408],
    ["M9", 255.000, 15.496],
    ["M9", 255.000, 17.584],
    ["M9", 255.000, 64.818],
    ["M9", 255.000, 104.778],
    ["M9", 255.000, 159.990],
    ["M9", 255.000, 208.424],
    ["M9", 255.000, 210.512],
    ["M9", 261.000, 3.440],
    ["M9", 261.000, 5.528],
    ["M9", 261.000, 7.616],
    ["M9", 261.000, 11.320],
    ["M9", 261.000, 13.408],
    ["M9", 261.000, 15.496],
    ["M9", 261.000, 17.584],
    ["M9", 261.000, 64.818],
    ["M9", 261.000, 104.778],
    ["M9", 261.000, 159.990],
    ["M9", 261.000, 208.424],
    ["M9", 261.000, 210.512],
    ["M9", 267.000, 3.440],
    ["M9", 267.000, 5.528],
    ["M9", 267.000, 7.616],
    ["M9", 267.000, 11.320],
    ["M9", 267.000, 13.408],
    ["M9", 267.000, 15.496],
    ["M9", 267.000, 17.584],
    ["M9", 267.000, 64.818],
    ["M9", 267.000, 104.778],
    ["M9", 267.000, 159.990],
    ["M9", 267.000, 208.424],
    ["M9", 267.000, 210.512],
    ["M9", 305.000, 3.440],
    ["M9", 305.000, 5.528],
    ["M9", 305.000, 7.616],
    ["M9", 305.000, 11.320],
    ["M9", 305.000, 13.408],
    ["M9", 305.000, 15.496],
    ["M9", 305.000, 17.584],
    ["M9", 305.000, 64.818],
    ["M9", 305.000, 104.778],
    ["M9", 305.000, 159.990],
    ["M9", 305.000, 208.424],
    ["M9", 305.000, 210.512],
    ["M9", 311.000, 3.440],
    ["M9", 311.000, 5.528],
    ["M9", 311.000, 7.616],
    ["M9", 311.000, 11.320],
    ["M9", 311.000, 13.408],
    ["M9", 311.000, 15.496],
    ["M9", 311.000, 17.584],
    ["M9", 311.000, 64.818],
    ["M9", 311.000, 104.778],
    ["M9", 311.000, 159.990],
    ["M9", 311.000, 208.424],
    ["M9", 311.000, 210.512],
    ["M9", 317.000, 3.440],
    ["M9", 317.000, 5.528],
    ["M9", 317.000, 7.616],
    ["M9", 317.000, 11.320],
    ["M9", 317.000, 13.408],
    ["M9", 317.000, 15.496],
    ["M9", 317.000, 17.584],
    ["M9", 317.000, 64.818],
    ["M9", 317.000, 104.778],
    ["M9", 317.000, 159.990],
    ["M9", 317.000, 208.424],
    ["M9", 317.000, 210.512],
    ["M9", 355.000, 3.440],
    ["M9", 355.000, 5.528],
    ["M9", 355.000, 7.616],
    ["M9", 355.000, 11.320],
    ["M9", 355.000, 13.408],
    ["M9", 355.000, 15.496],
    ["M9", 355.000, 17.584],
    ["M9", 355.000, 64.818],
    ["M9", 355.000, 104.778],
    ["M9", 355.000, 159.990],
    ["M9", 355.000, 208.424],
    ["M9", 355.000, 210.512],
    ["M9", 361.000, 3.440],
    ["M9", 361.000, 5.528],
    ["M9", 361.000, 7.616],
    ["M9", 361.000, 11.320],
    ["M9", 361.000, 13.408],
    ["M9", 361.000, 15.496],
    ["M9", 361.000, 17.584],
    ["M9", 361.000, 64.818],
    ["M9", 361.000, 104.778],
    ["M9", 361.000, 159.990],
    ["M9", 361.000, 208.424],
    ["M9", 361.000, 210.512],
    ["M9", 367.000, 3.440],
    ["M9", 367.000, 5.528],
    ["M9", 367.000, 7.616],
    ["M9", 367.000, 11.320],
    ["M9", 367.000, 13.408],
    ["M9", 367.000, 15.496],
    ["M9", 367.000, 17.584],
    ["M9", 367.000, 64.818],
    ["M9", 367.000, 104.778],
    ["M9", 367.000, 159.990],
    ["M9", 367.000, 208.424],
    ["M9", 367.000, 210.512],
    ["M9", 405.000, 3.440],
    ["M9", 405.000, 5.528],
    ["M9", 405.000, 7.616],
    ["M9", 405.000, 11.320],
    ["M9", 405.000, 13.408],
    ["M9", 405.000, 15.496],
    ["M9", 405.000, 17.584],
    ["M9", 405.000, 64.818],
    ["M9", 405.000, 104.778],
    ["M9", 405.000, 159.990],
    ["M9", 405.000, 208.424],
    ["M9", 405.000, 210.512],
    ["M9", 411.000, 3.440],
    ["M9", 411.000, 5.528],
    ["M9", 411.000, 7.616],
    ["M9", 411.000, 11.320],
    ["M9", 411.000, 13.408],
    ["M9", 411.000, 15.496],
    ["M9", 411.000, 17.584],
    ["M9", 411.000, 64.818],
    ["M9", 411.000, 104.778],
    ["M9", 411.000, 159.990],
    ["M9", 411.000, 208.424],
    ["M9", 411.000, 210.512],
    ["M9", 417.000, 3.440],
    ["M9", 417.000, 5.528],
    ["M9", 417.000, 7.616],
    ["M9", 417.000, 11.320],
    ["M9", 417.000, 13.408],
    ["M9", 417.000, 15.496],
    ["M9", 417.000, 17.584],
    ["M9", 417.000, 64.818],
    ["M9", 417.000, 104.778],
    ["M9", 417.000, 159.990],
    ["M9", 417.000, 208.424],
    ["M9", 417.000, 210.512],
    ["M9", 455.000, 3.440],
    ["M9", 455.000, 5.528],
    ["M9", 455.000, 7.616],
    ["M9", 455.000, 11.320],
    ["M9", 455.000, 13.408],
    ["M9", 455.000, 15.496],
    ["M9", 455.000, 17.584],
    ["M9", 455.000, 64.818],
    ["M9", 455.000, 104.778],
    ["M9", 455.000, 159.990],
    ["M9", 455.000, 208.424],
    ["M9", 455.000, 210.512],
    ["M9", 461.000, 3.440],
    ["M9", 461.000, 5.528],
    ["M9", 461.000, 7.616],
    ["M9", 461.000, 11.320],
    ["M9", 461.000, 13.408],
    ["M9", 461.000, 15.496],
    ["M9", 461.000, 17.584],
    ["M9", 461.000, 64.818],
    ["M9", 461.000, 104.778],
    ["M9", 461.000, 159.990],
    ["M9", 461.000, 208.424],
    ["M9", 461.000, 210.512],
    ["M9", 467.000, 3.440],
    ["M9", 467.000, 5.528],
    ["M9", 467.000, 7.616],
    ["M9", 467.000, 11.320],
    ["M9", 467.000, 13.408],
    ["M9", 467.000, 15.496],
    ["M9", 467.000, 17.584],
    ["M9", 467.000, 64.818],
    ["M9", 467.000, 104.778],
    ["M9", 467.000, 159.990],
    ["M9", 467.000, 208.424],
    ["M9", 467.000, 210.512],
    ["M9", 505.000, 3.440],
    ["M9", 505.000, 5.528],
    ["M9", 505.000, 7.616],
    ["M9", 505.000, 11.320],
    ["M9", 505.000, 13.408],
    ["M9", 505.000, 15.496],
    ["M9", 505.000, 17.584],
    ["M9", 505.000, 64.818],
    ["M9", 505.000, 104.778],
    ["M9", 505.000, 159.990],
    ["M9", 505.000, 208.424],
    ["M9", 505.000, 210.512],
    ["M9", 511.000, 3.440],
    ["M9", 511.000, 5.528],
    ["M9", 511.000, 7.616],
    ["M9", 511.000, 11.320],
    ["M9", 511.000, 13.408],
    ["M9", 511.000, 15.496],
    ["M9", 511.000, 17.584],
    ["M9", 511.000, 64.818],
    ["M9", 511.000, 104.778],
    ["M9", 511.000, 159.990],
    ["M9", 511.000, 208.424],
    ["M9", 511.000, 210.512],
    ["M9", 517.000, 3.440],
    ["M9", 517.000, 5.528],
    ["M9", 517.000, 7.616],
    ["M9", 517.000, 11.320],
    ["M9", 517.000, 13.408],
    ["M9", 517.000, 15.496],
    ["M9", 517.000, 17.584],
    ["M9", 517.000, 64.818],
    ["M9", 517.000, 104.778],
    ["M9", 517.000, 159.990],
    ["M9", 517.000, 208.424],
    ["M9", 517.000, 210.512],
    ["M9", 555.000, 3.440],
    ["M9", 555.000, 5.528],
    ["M9", 555.000, 7.616],
    ["M9", 555.000, 11.320],
    ["M9", 555.000, 13.408],
    ["M9", 555.000, 15.496],
    ["M9", 555.000, 17.584],
    ["M9", 555.000, 64.818],
    ["M9", 555.000, 104.778],
    ["M9", 555.000, 159.990],
    ["M9", 555.000, 208.424],
    ["M9", 555.000, 210.512],
    ["M9", 561.000, 3.440],
    ["M9", 561.000, 5.528],
    ["M9", 561.000, 7.616],
    ["M9", 561.000, 11.320],
    ["M9", 561.000, 13.408],
    ["M9", 561.000, 15.496],
    ["M9", 561.000, 17.584],
    ["M9", 561.000, 64.818],
    ["M9", 561.000, 104.778],
    ["M9", 561.000, 159.990],
    ["M9", 561.000, 208.424],
    ["M9", 561.000, 210.512],
    ["M9", 567.000, 3.440],
    ["M9", 567.000, 5.528],
    ["M9", 567.000, 7.616],
    ["M9", 567.000, 11.320],
    ["M9", 567.000, 13.408],
    ["M9", 567.000, 15.496],
    ["M9", 567.000, 17.584],
    ["M9", 567.000, 64.818],
    ["M9", 567.000, 104.778],
    ["M9", 567.000, 159.990],
    ["M9", 567.000, 208.424],
    ["M9", 567.000, 210.512],
    ["M9", 605.000, 3.440],
    ["M9", 605.000, 5.528],
    ["M9", 605.000, 7.616],
    ["M9", 605.000, 11.320],
    ["M9", 605.000, 13.408],
    ["M9", 605.000, 15.496],
    ["M9", 605.000, 17.584],
    ["M9", 605.000, 64.818],
    ["M9", 605.000, 104.778],
    ["M9", 605.000, 159.990],
    ["M9", 605.000, 208.424],
    ["M9", 605.000, 210.512],
    ["M9", 611.000, 3.440],
    ["M9", 611.000, 5.528],
    ["M9", 611.000, 7.616],
    ["M9", 611.000, 11.320],
    ["M9", 611.000, 13.408],
    ["M9", 611.000, 15.496],
    ["M9", 611.000, 17.584],
    ["M9", 611.000, 64.818],
    ["M9", 611.000, 104.778],
    ["M9", 611.000, 159.990],
    ["M9", 611.000, 208.424],
    ["M9", 611.000, 210.512],
    ["M9", 617.000, 3.440],
    ["M9", 617.000, 5.528],
    ["M9", 617.000, 7.616],
    ["M9", 617.000, 11.320],
    ["M9", 617.000, 13.408],
    ["M9", 617.000, 15.496],
    ["M9", 617.000, 17.584],
    ["M9", 617.000, 64.818],
    ["M9", 617.000, 104.778],
    ["M9", 617.000, 159.990],
    ["M9", 617.000, 208.424],
    ["M9", 617.000, 210.512],
    ["M9", 655.000, 3.440],
    ["M9", 655.000, 5.528],
    ["M9", 655.000, 7.616],
    ["M9", 655.000, 11.320],
    ["M9", 655.000, 13.408],
    ["M9", 655.000, 15.496],
    ["M9", 655.000, 17.584],
    ["M9", 655.000, 64.818],
    ["M9", 655.000, 104.778],
    ["M9", 655.000, 159.990],
    ["M9", 655.000, 208.424],
    ["M9", 655.000, 210.512],
    ["M9", 661.000, 3.440],
    ["M9", 661.000, 5.528],
    ["M9", 661.000, 7.616],
    ["M9", 661.000, 11.320],
    ["M9", 661.000, 13.408],
    ["M9", 661.000, 15.496],
    ["M9", 661.000, 17.584],
    ["M9", 661.000, 64.818],
    ["M9", 661.000, 104.778],
    ["M9", 661.000, 159.990],
    ["M9", 661.000, 208.424],
    ["M9", 661.000, 210.512],
    ["M9", 667.000, 3.440],
    ["M9", 667.000, 5.528],
    ["M9", 667.000, 7.616],
    ["M9", 667.000, 11.320],
    ["M9", 667.000, 13.408],
    ["M9", 667.000, 15.496],
    ["M9", 667.000, 17.584],
    ["M9", 667.000, 64.818],
    ["M9", 667.000, 104.778],
    ["M9", 667.000, 159.990],
    ["M9", 667.000, 208.424],
    ["M9", 667.000, 210.512],
]
sources.VSS = [
    ["M9", 30.000, 2.396],
    ["M9", 30.000, 4.484],
    ["M9", 30.000, 6.572],
    ["M9", 30.000, 8.660],
    ["M9", 30.000, 12.364],
    ["M9", 30.000, 14.452],
    ["M9", 30.000, 16.540],
    ["M9", 30.000, 65.862],
    ["M9", 30.000, 105.822],
    ["M9", 30.000, 159.990],
    ["M9", 30.000, 209.468],
    ["M9", 30.000, 211.556],
    ["M9", 36.000, 2.396],
    ["M9", 36.000, 4.484],
    ["M9", 36.000, 6.572],
    ["M9", 36.000, 8.660],
    ["M9", 36.000, 12.364],
    ["M9", 36.000, 14.452],
    ["M9", 36.000, 16.540],
    ["M9", 36.000, 65.862],
    ["M9", 36.000, 105.822],
    ["M9", 36.000, 159.990],
    ["M9", 36.000, 209.468],
    ["M9", 36.000, 211.556],
    ["M9", 42.000, 2.396],
    ["M9", 42.000, 4.484],
    ["M9", 42.000, 6.572],
    ["M9", 42.000, 8.660],
    ["M9", 42.000, 12.364],
    ["M9", 42.000, 14.452],
    ["M9", 42.000, 16.540],
    ["M9", 42.000, 65.862],
    ["M9", 42.000, 105.822],
    ["M9", 42.000, 159.990],
    ["M9", 42.000, 209.468],
    ["M9", 42.000, 211.556],
    ["M9", 80.000, 2.396],
    ["M9", 80.000, 4.484],
    ["M9", 80.000, 6.572],
    ["M9", 80.000, 8.660],
    ["M9", 80.000, 12.364],
    ["M9", 80.000, 14.452],
    ["M9", 80.000, 16.540],
    ["M9", 80.000, 65.862],
    ["M9", 80.000, 105.822],
    ["M9", 80.000, 159.990],
    ["M9", 80.000, 209.468],
    ["M9", 80.000, 211.556],
    ["M9", 86.000, 2.396],
    ["M9", 86.000, 4.484],
    ["M9", 86.000, 6.572],
    ["M9", 86.000, 8.660],
    ["M9", 86.000, 12.364],
    ["M9", 86.000, 14.452],
    ["M9", 86.000, 16.540],
    ["M9", 86.000, 65.862],
    ["M9", 86.000, 105.822],
    ["M9", 86.000, 159.990],
    ["M9", 86.000, 209.468],
    ["M9", 86.000, 211.556],
    ["M9", 92.000, 2.396],
    ["M9", 92.000, 4.484],
    ["M9", 92.000, 6.572],
    ["M9", 92.000, 8.660],
    ["M9", 92.000, 12.364],
    ["M9", 92.000, 14.452],
    ["M9", 92.000, 16.540],
    ["M9", 92.000, 65.862],
    ["M9", 92.000, 105.822],
    ["M9", 92.000, 159.990],
    ["M9", 92.000, 209.468],
    ["M9", 92.000, 211.556],
    ["M9", 130.000, 2.396],
    ["M9", 130.000, 4.484],
    ["M9", 130.000, 6.572],
    ["M9", 130.000, 8.660],
    ["M9", 130.000, 12.364],
    ["M9", 130.000, 14.452],
    ["M9", 130.000, 16.540],
    ["M9", 130.000, 65.862],
    ["M9", 130.000, 105.822],
    ["M9", 130.000, 159.990],
    ["M9", 130.000, 209.468],
    ["M9", 130.000, 211.556],
    ["M9", 136.000, 2.396],
    ["M9", 136.000, 4.484],
    ["M9", 136.000, 6.572],
    ["M9", 136.000, 8.660],
    ["M9", 136.000, 12.364],
    ["M9", 136.000, 14.452],
    ["M9", 136.000, 16.540],
    ["M9", 136.000, 65.862],
    ["M9", 136.000, 105.822],
    ["M9", 136.000, 159.990],
    ["M9", 136.000, 209.468],
    ["M9", 136.000, 211.556],
    ["M9", 142.000, 2.396],
    ["M9", 142.000, 4.484],
    ["M9", 142.000, 6.572],
    ["M9", 142.000, 8.660],
    ["M9", 142.000, 12.364],
    ["M9", 142.000, 14.452],
    ["M9", 142.000, 16.540],
    ["M9", 142.000, 65.862],
    ["M9", 142.000, 105.822],
    ["M9", 142.000, 159.990],
    ["M9", 142.000, 209.468],
    ["M9", 142.000, 211.556],
    ["M9", 180.000, 2.396],
    ["M9", 180.000, 4.484],
    ["M9", 180.000, 6.572],
    ["M9", 180.000, 8.660],
    ["M9", 180.000, 12.364],
    ["M9", 180.000, 14.452],
    ["M9", 180.000, 16.540],
    ["M9", 180.000, 65.862],
    ["M9", 180.000, 105.822],
    ["M9", 180.000, 159.990],
    ["M9", 180.000, 209.468],
    ["M9", 180.000, 211.556],
    ["M9", 186.000, 2.396],
    ["M9", 186.000, 4.484],
    ["M9", 186.000, 6.572],
    ["M9", 186.000, 8.660],
    ["M9", 186.000, 12.364],
    ["M9", 186.000, 14.452],
    ["M9", 186.000, 16.540],
    ["M9", 186.000, 65.862],
    ["M9", 186.000, 105.822],
    ["M9", 186.000, 159.990],
    ["M9", 186.000, 209.468],
    ["M9", 186.000, 211.556],
    ["M9", 192.000, 2.396],
    ["M9", 192.000, 4.484],
    ["M9", 192.000, 6.572],
    ["M9", 192.000, 8.660],
    ["M9", 192.000, 12.364],
    ["M9", 192.000, 14.452],
    ["M9", 192.000, 16.540],
    ["M9", 192.000, 65.862],
    ["M9", 192.000, 105.822],
    ["M9", 192.000, 159.990],
    ["M9", 192.000, 209.468],
    ["M9", 192.000, 211.556],
    ["M9", 230.000, 2.396],
    ["M9", 230.000, 4.484],
    ["M9", 230.000, 6.572],
    ["M9", 230.000, 8.660],
    ["M9", 230.000, 12.364],
    ["M9", 230.000, 14.452],
    ["M9", 230.000, 16.540],
    ["M9", 230.000, 65.862],
    ["M9", 230.000, 105.822],
    ["M9", 230.000, 159.990],
    ["M9", 230.000, 209.468],
    ["M9", 230.000, 211.556],
    ["M9", 236.000, 2.396],
    ["M9", 236.000, 4.484],
    ["M9", 236.000, 6.572],
    ["M9", 236.000, 8.660],
    ["M9", 236.000, 12.364],
    ["M9", 236.000, 14.452],
    ["M9", 236.000, 16.540],
    ["M9", 236.000, 65.862],
    ["M9", 236.000, 105.822],
    ["M9", 236.000, 159.990],
    ["M9", 236.000, 209.468],
    ["M9", 236.000, 211.556],
    ["M9", 242.000, 2.396],
    ["M9", 242.000, 4.484],
    ["M9", 242.000, 6.572],
    ["M9", 242.000, 8.660],
    ["M9", 242.000, 12.364],
    ["M9", 242.000, 14.452],
    ["M9", 242.000, 16.540],
    ["M9", 242.000, 65.862],
    ["M9", 242.000, 105.822],
    ["M9", 242.000, 159.990],
    ["M9", 242.000, 209.468],
    ["M9", 242.000, 211.556],
    ["M9", 280.000, 2.396],
    ["M9", 280.000, 4.484],
    ["M9", 280.000, 6.572],
    ["M9", 280.000, 8.660],
    ["M9", 280.000, 12.364],
    ["M9", 280.000, 14.452],
    ["M9", 280.000, 16.540],
    ["M9", 280.000, 65.862],
    ["M9", 280.000, 105.822],
    ["M9", 280.000, 159.990],
    ["M9", 280.000, 209.468],
    ["M9", 280.000, 211.556],
    ["M9", 286.000, 2.396],
    ["M9", 286.000, 4.484],
    ["M9", 286.000, 6.572],
    ["M9", 286.000, 8.660],
    ["M9", 286.000, 12.364],
    ["M9", 286.000, 14.452],
    ["M9", 286.000, 16.540],
    ["M9", 286.000, 65.862],
    ["M9", 286.000, 105.822],
    ["M9", 286.000, 159.990],
    ["M9", 286.000, 209.468],
    ["M9", 286.000, 211.556],
    ["M9", 292.000, 2.396],
    ["M9", 292.000, 4.484],
    ["M9", 292.000, 6.572],
    ["M9", 292.000, 8.660],
    ["M9", 292.000, 12.364],
    ["M9", 292.000, 14.452],
    ["M9", 292.000, 16.540],
    ["M9", 292.000, 65.862],
    ["M9", 292.000, 105.822],
    ["M9", 292.000, 159.990],
    ["M9", 292.000, 209.468],
    ["M9", 292.000, 211.556],
    ["M9", 330.000, 2.396],
    ["M9", 330.000, 4.484],
    ["M9", 330.000, 6.572],
    ["M9", 330.000, 8.660],
    ["M9", 330.000, 12.364],
    ["M9", 330.000, 14.452],
    ["M9", 330.000, 16.540],
    ["M9", 330.000, 65.862],
    ["M9", 330.000, 105.822],
    ["M9", 330.000, 159.990],
    ["M9", 330.000, 209.468],
    ["M9", 330.000, 211.556],
    ["M9", 336.000, 2.396],
    ["M9", 336.000, 4.484],
    ["M9", 336.000, 6.572],
    ["M9", 336.000, 8.660],
    ["M9", 336.000, 12.364],
    ["M9", 336.000, 14.452],
    ["M9", 336.000, 16.540],
    ["M9", 336.000, 65.862],
    ["M9", 336.000, 105.822],
    ["M9", 336.000, 159.990],
    ["M9", 336.000, 209.468],
    ["M9", 336.000, 211.556],
    ["M9", 342.000, 2.396],
    ["M9", 342.000, 4.484],
    ["M9", 342.000, 6.572],
    ["M9", 342.000, 8.660],
    ["M9", 342.000, 12.364],
    ["M9", 342.000, 14.452],
    ["M9", 342.000, 16.540],
    ["M9", 342.000, 65.862],
    ["M9", 342.000, 105.822],
    ["M9", 342.000, 159.990],
    ["M9", 342.000, 209.468],
    ["M9", 342.000, 211.556],
    ["M9", 380.000, 2.396],
    ["M9", 380.000, 4.484],
    ["M9", 380.000, 6.572],
    ["M9", 380.000, 8.660],
    ["M9", 380.000, 12.364],
    ["M9", 380.000, 14.452],
    ["M9", 380.000, 16.540],
    ["M9", 380.000, 65.862],
    ["M9", 380.000, 105.822],
    ["M9", 380.000, 159.990],
    ["M9", 380.000, 209.468],
    ["M9", 380.000, 211.556],
    ["M9", 386.000, 2.396],
    ["M9", 386.000, 4.484],
    ["M9", 386.000, 6.572],
    ["M9", 386.000, 8.660],
    ["M9", 386.000, 12.364],
    ["M9", 386.000, 14.452],
    ["M9", 386.000, 16.540],
    ["M9", 386.000, 65.862],
    ["M9", 386.000, 105.822],
    ["M9", 386.000, 159.990],
    ["M9", 386.000, 209.468],
    ["M9", 386.000, 211.556],
    ["M9", 392.000, 2.396],
    ["M9", 392.000, 4.484],
    ["M9", 392.000, 6.572],
    ["M9", 392.000, 8.660],
    ["M9", 392.000, 12.364],
    ["M9", 392.000, 14.452],
    ["M9", 392.000, 16.540],
    ["M9", 392.000, 65.862],
    ["M9", 392.000, 105.822],
    ["M9", 392.000, 159.990],
    ["M9", 392.000, 209.468],
    ["M9", 392.000, 211.556],
    ["M9", 430.000, 2.396],
    ["M9", 430.000, 4.484],
    ["M9", 430.000, 6.572],
    ["M9", 430.000, 8.660],
    ["M9", 430.000, 12.364],
    ["M9", 430.000, 14.452],
    ["M9", 430.000, 16.540],
    ["M9", 430.000, 65.862],
    ["M9", 430.000, 105.822],
    ["M9", 430.000, 159.990],
    ["M9", 430.000, 209.468],
    ["M9", 430.000, 211.556],
    ["M9", 436.000, 2.396],
    ["M9", 436.000, 4.484],
    ["M9", 436.000, 6.572],
    ["M9", 436.000, 8.660],
    ["M9", 436.000, 12.364],
    ["M9", 436.000, 14.452],
    ["M9", 436.000, 16.540],
    ["M9", 436.000, 65.862],
    ["M9", 436.000, 105.822],
    ["M9", 436.000, 159.990],
    ["M9", 436.000, 209.468],
    ["M9", 436.000, 211.556],
    ["M9", 442.000, 2.396],
    ["M9", 442.000, 4.484],
    ["M9", 442.000, 6.572],
    ["M9", 442.000, 8.660],
    ["M9", 442.000, 12.364],
    ["M9", 442.000, 14.452],
    ["M9", 442.000, 16.540],
    ["M9", 442.000, 65.862],
    ["M9", 442.000, 105.822],
    ["M9", 442.000, 159.990],
    ["M9", 442.000, 209.468],
    ["M9", 442.000, 211.556],
    ["M9", 480.000, 2.396],
    ["M9", 480.000, 4.484],
    ["M9", 480.000, 6.572],
    ["M9", 480.000, 8.660],
    ["M9", 480.000, 12.364],
    ["M9", 480.000, 14.452],
    ["M9", 480.000, 16.540],
    ["M9", 480.000, 65.862],
    ["M9", 480.000, 105.822],
    ["M9", 480.000, 159.990],
    ["M9", 480.000, 209.468],
    ["M9", 480.000, 211.556],
    ["M9", 486.000, 2.396],
    ["M9", 486.000, 4.484],
    ["M9", 486.000, 6.572],
    ["M9", 486.000, 8.660],
    ["M9", 486.000, 12.364],
    ["M9", 486.000, 14.452],
    ["M9", 486.000, 16.540],
    ["M9", 486.000, 65.862],
    ["M9", 486.000, 105.822],
    ["M9", 486.000, 159.990],
    ["M9", 486.000, 209.468],
    ["M9", 486.000, 211.556],
    ["M9", 492.000, 2.396],
    ["M9", 492.000, 4.484],
    ["M9", 492.000, 6.572],
    ["M9", 492.000, 8.660],
    ["M9", 492.000, 12.364],
    ["M9", 492.000, 14.452],
    ["M9", 492.000, 16.540],
    ["M9", 492.000, 65.862],
    ["M9", 492.000, 105.822],
    ["M9", 492.000, 159.990],
    ["M9", 492.000, 209.468],
    ["M9", 492.000, 211.556],
    ["M9", 530.000, 2.396],
    ["M9", 530.000, 4.484],
    ["M9", 530.000, 6.572],
    ["M9", 530.000, 8.660],
    ["M9", 530.000, 12.364],
    ["M9", 530.000, 14.452],
    ["M9", 530.000, 16.540],
    ["M9", 530.000, 65.862],
    ["M9", 530.000, 105.822],
    ["M9", 530.000, 159.990],
    ["M9", 530.000, 209.468],
    ["M9", 530.000, 211.556],
    ["M9", 536.000, 2.396],
    ["M9", 536.000, 4.484],
    ["M9", 536.000, 6.572],
    ["M9", 536.000, 8.660],
    ["M9", 536.000, 12.364],
    ["M9", 536.000, 14.452],
    ["M9", 536.000, 16.540],
    ["M9", 536.000, 65.862],
    ["M9", 536.000, 105.822],
    ["M9", 536.000, 159.990],
    ["M9", 536.000, 209.468],
    ["M9", 536.000, 211.556],
    ["M9", 542.000, 2.396],
    ["M9", 542.000, 4.484],
    ["M9", 542.000, 6.572],
    ["M9", 542.000, 8.660],
    ["M9", 542.000, 12.364],
    ["M9", 542.000, 14.452],
    ["M9", 542.000, 16.540],
    ["M9", 542.000, 65.862],
    ["M9", 542.000, 105.822],
    ["M9", 542.000, 159.990],
    ["M9", 542.000, 209.468],
    ["M9", 542.000, 211.556],
    ["M9", 580.000, 2.396],
    ["M9", 580.000, 4.484],
    ["M9", 580.000, 6.572],
    ["M9", 580.000, 8.660],
    ["M9", 580.000, 12.364],
    ["M9", 580.000, 14.452],
    ["M9", 580.000, 16.540],
    ["M9", 580.000, 65.862],
    ["M9", 580.000, 105.822],
    ["M9", 580.000, 159.990],
    ["M9", 580.000, 209.468],
    ["M9", 580.000, 211.556],
    ["M9", 586.000, 2.396],
    ["M9", 586.000, 4.484],
    ["M9", 586.000, 6.572],
    ["M9", 586.000, 8.660],
    ["M9", 586.000, 12.364],
    ["M9", 586.000, 14.452],
    ["M9", 586.000, 16.540],
    ["M9", 586.000, 65.862],
    ["M9", 586.000, 105.822],
    ["M9", 586.000, 159.990],
    ["M9", 586.000, 209.468],
    ["M9", 586.000, 211.556],
    ["M9", 592.000, 2.396],
    ["M9", 592.000, 4.484],
    ["M9", 592.000, 6.572],
    ["M9", 592.000, 8.660],
    ["M9", 592.000, 12.364],
    ["M9", 592.000, 14.452],
    ["M9", 592.000, 16.540],
    ["M9", 592.000, 65.862],
    ["M9", 592.000, 105.822],
    ["M9", 592.000, 159.990],
    ["M9", 592.000, 209.468],
    ["M9", 592.000, 211.556],
    ["M9", 630.000, 2.396],
    ["M9", 630.000, 4.484],
    ["M9", 630.000, 6.572],
    ["M9", 630.000, 8.660],
    ["M9", 630.000, 12.364],
    ["M9", 630.000, 14.452],
    ["M9", 630.000, 16.540],
    ["M9", 630.000, 65.862],
    ["M9", 630.000, 105.822],
    ["M9", 630.000, 159.990],
    ["M9", 630.000, 209.468],
    ["M9", 630.000, 211.556],
    ["M9", 636.000, 2.396],
    ["M9", 636.000, 4.484],
    ["M9", 636.000, 6.572],
    ["M9", 636.000, 8.660],
    ["M9", 636.000, 12.364],
    ["M9", 636.000, 14.452],
    ["M9", 636.000, 16.540],
    ["M9", 636.000, 65.862],
    ["M9", 636.000, 105.822],
    ["M9", 636.000, 159.990],
    ["M9", 636.000, 209.468],
    ["M9", 636.000, 211.556],
    ["M9", 642.000, 2.396],
    ["M9", 642.000, 4.484],
    ["M9", 642.000, 6.572],
    ["M9", 642.000, 8.660],
    ["M9", 642.000, 12.364],
    ["M9", 642.000, 14.452],
    ["M9", 642.000, 16.540],
    ["M9", 642.000, 65.862],
    ["M9", 642.000, 105.822],
    ["M9", 642.000, 159.990],
    ["M9", 642.000, 209.468],
    ["M9", 642.000, 211.556],
    ["M9", 680.000, 2.396],
    ["M9", 680.000, 4.484],
    ["M9", 680.000, 6.572],
    ["M9", 680.000, 8.660],
    ["M9", 680.000, 12.364],
    ["M9", 680.000, 14.452],
    ["M9", 680.000, 16.540],
    ["M9", 680.000, 65.862],
    ["M9", 680.000, 105.822],
    ["M9", 680.000, 159.990],
    ["M9", 680.000, 209.468],
    ["M9", 680.000, 211.556],
    ["M9", 686.000, 2.396],
    ["M9", 686.000, 4.484],
    ["M9", 686.000, 6.572],
    ["M9", 686.000, 8.660],
    ["M9", 686.000, 12.364],
    ["M9", 686.000, 14.452],
    ["M9", 686.000, 16.540],
    ["M9", 686.000, 65.862],
    ["M9", 686.000, 105.822],
    ["M9", 686.000, 159.990],
    ["M9", 686.000, 209.468],
    ["M9", 686.000, 211.556],
    ["M9", 692.000, 2.396],
    ["M9", 692.000, 4.484],
    ["M9", 692.000, 6.572],
    ["M9", 692.000, 8.660],
    ["M9", 692.000, 12.364],
    ["M9", 692.000, 14.452],
    ["M9", 692.000, 16.540],
    ["M9", 692.000, 65.862],
    ["M9", 692.000, 105.822],
    ["M9", 692.000, 159.990],
    ["M9", 692.000, 209.468],
    ["M9", 692.000, 211.556],
]
