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

# Bump sites as feed points for the drop analysis, one at each crossing of
# a bump's M9 strap with its own M8 straps under the pad. The final stage
# (flow/top/finish.tcl) writes the same points beside the layout.
[power]
sources.VDD = [
    ["M9", 8.900, 7.332],
    ["M9", 8.900, 9.420],
    ["M9", 8.900, 18.156],
    ["M9", 8.900, 20.244],
    ["M9", 8.900, 62.744],
    ["M9", 8.900, 64.832],
    ["M9", 8.900, 112.744],
    ["M9", 8.900, 114.832],
    ["M9", 8.900, 162.744],
    ["M9", 8.900, 164.832],
    ["M9", 8.900, 212.744],
    ["M9", 8.900, 214.832],
    ["M9", 8.900, 262.744],
    ["M9", 8.900, 264.832],
    ["M9", 14.500, 7.332],
    ["M9", 14.500, 9.420],
    ["M9", 14.500, 18.156],
    ["M9", 14.500, 20.244],
    ["M9", 14.500, 62.744],
    ["M9", 14.500, 64.832],
    ["M9", 14.500, 112.744],
    ["M9", 14.500, 114.832],
    ["M9", 14.500, 162.744],
    ["M9", 14.500, 164.832],
    ["M9", 14.500, 212.744],
    ["M9", 14.500, 214.832],
    ["M9", 14.500, 262.744],
    ["M9", 14.500, 264.832],
    ["M9", 58.900, 7.332],
    ["M9", 58.900, 9.420],
    ["M9", 58.900, 18.156],
    ["M9", 58.900, 20.244],
    ["M9", 58.900, 62.744],
    ["M9", 58.900, 64.832],
    ["M9", 58.900, 112.744],
    ["M9", 58.900, 114.832],
    ["M9", 58.900, 162.744],
    ["M9", 58.900, 164.832],
    ["M9", 58.900, 212.744],
    ["M9", 58.900, 214.832],
    ["M9", 58.900, 262.744],
    ["M9", 58.900, 264.832],
    ["M9", 64.500, 7.332],
    ["M9", 64.500, 9.420],
    ["M9", 64.500, 18.156],
    ["M9", 64.500, 20.244],
    ["M9", 64.500, 62.744],
    ["M9", 64.500, 64.832],
    ["M9", 64.500, 112.744],
    ["M9", 64.500, 114.832],
    ["M9", 64.500, 162.744],
    ["M9", 64.500, 164.832],
    ["M9", 64.500, 212.744],
    ["M9", 64.500, 214.832],
    ["M9", 64.500, 262.744],
    ["M9", 64.500, 264.832],
    ["M9", 108.900, 7.332],
    ["M9", 108.900, 9.420],
    ["M9", 108.900, 18.156],
    ["M9", 108.900, 20.244],
    ["M9", 108.900, 62.744],
    ["M9", 108.900, 64.832],
    ["M9", 108.900, 112.744],
    ["M9", 108.900, 114.832],
    ["M9", 108.900, 162.744],
    ["M9", 108.900, 164.832],
    ["M9", 108.900, 212.744],
    ["M9", 108.900, 214.832],
    ["M9", 108.900, 262.744],
    ["M9", 108.900, 264.832],
    ["M9", 114.500, 7.332],
    ["M9", 114.500, 9.420],
    ["M9", 114.500, 18.156],
    ["M9", 114.500, 20.244],
    ["M9", 114.500, 62.744],
    ["M9", 114.500, 64.832],
    ["M9", 114.500, 112.744],
    ["M9", 114.500, 114.832],
    ["M9", 114.500, 162.744],
    ["M9", 114.500, 164.832],
    ["M9", 114.500, 212.744],
    ["M9", 114.500, 214.832],
    ["M9", 114.500, 262.744],
    ["M9", 114.500, 264.832],
    ["M9", 158.900, 7.332],
    ["M9", 158.900, 9.420],
    ["M9", 158.900, 18.156],
    ["M9", 158.900, 20.244],
    ["M9", 158.900, 62.744],
    ["M9", 158.900, 64.832],
    ["M9", 158.900, 112.744],
    ["M9", 158.900, 114.832],
    ["M9", 158.900, 162.744],
    ["M9", 158.900, 164.832],
    ["M9", 158.900, 212.744],
    ["M9", 158.900, 214.832],
    ["M9", 158.900, 262.744],
    ["M9", 158.900, 264.832],
    ["M9", 164.500, 7.332],
    ["M9", 164.500, 9.420],
    ["M9", 164.500, 18.156],
    ["M9", 164.500, 20.244],
    ["M9", 164.500, 62.744],
    ["M9", 164.500, 64.832],
    ["M9", 164.500, 112.744],
    ["M9", 164.500, 114.832],
    ["M9", 164.500, 162.744],
    ["M9", 164.500, 164.832],
    ["M9", 164.500, 212.744],
    ["M9", 164.500, 214.832],
    ["M9", 164.500, 262.744],
    ["M9", 164.500, 264.832],
    ["M9", 208.900, 7.332],
    ["M9", 208.900, 9.420],
    ["M9", 208.900, 18.156],
    ["M9", 208.900, 20.244],
    ["M9", 208.900, 62.744],
    ["M9", 208.900, 64.832],
    ["M9", 208.900, 112.744],
    ["M9", 208.900, 114.832],
    ["M9", 208.900, 162.744],
    ["M9", 208.900, 164.832],
    ["M9", 208.900, 212.744],
    ["M9", 208.900, 214.832],
    ["M9", 208.900, 262.744],
    ["M9", 208.900, 264.832],
    ["M9", 214.500, 7.332],
    ["M9", 214.500, 9.420],
    ["M9", 214.500, 18.156],
    ["M9", 214.500, 20.244],
    ["M9", 214.500, 62.744],
    ["M9", 214.500, 64.832],
    ["M9", 214.500, 112.744],
    ["M9", 214.500, 114.832],
    ["M9", 214.500, 162.744],
    ["M9", 214.500, 164.832],
    ["M9", 214.500, 212.744],
    ["M9", 214.500, 214.832],
    ["M9", 214.500, 262.744],
    ["M9", 214.500, 264.832],
    ["M9", 258.900, 7.332],
    ["M9", 258.900, 9.420],
    ["M9", 258.900, 18.156],
    ["M9", 258.900, 20.244],
    ["M9", 258.900, 62.744],
    ["M9", 258.900, 64.832],
    ["M9", 258.900, 112.744],
    ["M9", 258.900, 114.832],
    ["M9", 258.900, 162.744],
    ["M9", 258.900, 164.832],
    ["M9", 258.900, 212.744],
    ["M9", 258.900, 214.832],
    ["M9", 258.900, 262.744],
    ["M9", 258.900, 264.832],
    ["M9", 264.500, 7.332],
    ["M9", 264.500, 9.420],
    ["M9", 264.500, 18.156],
    ["M9", 264.500, 20.244],
    ["M9", 264.500, 62.744],
    ["M9", 264.500, 64.832],
    ["M9", 264.500, 112.744],
    ["M9", 264.500, 114.832],
    ["M9", 264.500, 162.744],
    ["M9", 264.500, 164.832],
    ["M9", 264.500, 212.744],
    ["M9", 264.500, 214.832],
    ["M9", 264.500, 262.744],
    ["M9", 264.500, 264.832],
    ["M9", 308.900, 7.332],
    ["M9", 308.900, 9.420],
    ["M9", 308.900, 18.156],
    ["M9", 308.900, 20.244],
    ["M9", 308.900, 62.744],
    ["M9", 308.900, 64.832],
    ["M9", 308.900, 112.744],
    ["M9", 308.900, 114.832],
    ["M9", 308.900, 162.744],
    ["M9", 308.900, 164.832],
    ["M9", 308.900, 212.744],
    ["M9", 308.900, 214.832],
    ["M9", 308.900, 262.744],
    ["M9", 308.900, 264.832],
    ["M9", 314.500, 7.332],
    ["M9", 314.500, 9.420],
    ["M9", 314.500, 18.156],
    ["M9", 314.500, 20.244],
    ["M9", 314.500, 62.744],
    ["M9", 314.500, 64.832],
    ["M9", 314.500, 112.744],
    ["M9", 314.500, 114.832],
    ["M9", 314.500, 162.744],
    ["M9", 314.500, 164.832],
    ["M9", 314.500, 212.744],
    ["M9", 314.500, 214.832],
    ["M9", 314.500, 262.744],
    ["M9", 314.500, 264.832],
    ["M9", 358.900, 7.332],
    ["M9", 358.900, 9.420],
    ["M9", 358.900, 18.156],
    ["M9", 358.900, 20.244],
    ["M9", 358.900, 62.744],
    ["M9", 358.900, 64.832],
    ["M9", 358.900, 112.744],
    ["M9", 358.900, 114.832],
    ["M9", 358.900, 162.744],
    ["M9", 358.900, 164.832],
    ["M9", 358.900, 212.744],
    ["M9", 358.900, 214.832],
    ["M9", 358.900, 262.744],
    ["M9", 358.900, 264.832],
    ["M9", 364.500, 7.332],
    ["M9", 364.500, 9.420],
    ["M9", 364.500, 18.156],
    ["M9", 364.500, 20.244],
    ["M9", 364.500, 62.744],
    ["M9", 364.500, 64.832],
    ["M9", 364.500, 112.744],
    ["M9", 364.500, 114.832],
    ["M9", 364.500, 162.744],
    ["M9", 364.500, 164.832],
    ["M9", 364.500, 212.744],
    ["M9", 364.500, 214.832],
    ["M9", 364.500, 262.744],
    ["M9", 364.500, 264.832],
    ["M9", 408.900, 7.332],
    ["M9", 408.900, 9.420],
    ["M9", 408.900, 18.156],
    ["M9", 408.900, 20.244],
    ["M9", 408.900, 62.744],
    ["M9", 408.900, 64.832],
    ["M9", 408.900, 112.744],
    ["M9", 408.900, 114.832],
    ["M9", 408.900, 162.744],
    ["M9", 408.900, 164.832],
    ["M9", 408.900, 212.744],
    ["M9", 408.900, 214.832],
    ["M9", 408.900, 262.744],
    ["M9", 408.900, 264.832],
    ["M9", 414.500, 7.332],
    ["M9", 414.500, 9.420],
    ["M9", 414.500, 18.156],
    ["M9", 414.500, 20.244],
    ["M9", 414.500, 62.744],
    ["M9", 414.500, 64.832],
    ["M9", 414.500, 112.744],
    ["M9", 414.500, 114.832],
    ["M9", 414.500, 162.744],
    ["M9", 414.500, 164.832],
    ["M9", 414.500, 212.744],
    ["M9", 414.500, 214.832],
    ["M9", 414.500, 262.744],
    ["M9", 414.500, 264.832],
    ["M9", 458.900, 7.332],
    ["M9", 458.900, 9.420],
    ["M9", 458.900, 18.156],
    ["M9", 458.900, 20.244],
    ["M9", 458.900, 62.744],
    ["M9", 458.900, 64.832],
    ["M9", 458.900, 112.744],
    ["M9", 458.900, 114.832],
    ["M9", 458.900, 162.744],
    ["M9", 458.900, 164.832],
    ["M9", 458.900, 212.744],
    ["M9", 458.900, 214.832],
    ["M9", 458.900, 262.744],
    ["M9", 458.900, 264.832],
    ["M9", 464.500, 7.332],
    ["M9", 464.500, 9.420],
    ["M9", 464.500, 18.156],
    ["M9", 464.500, 20.244],
    ["M9", 464.500, 62.744],
    ["M9", 464.500, 64.832],
    ["M9", 464.500, 112.744],
    ["M9", 464.500, 114.832],
    ["M9", 464.500, 162.744],
    ["M9", 464.500, 164.832],
    ["M9", 464.500, 212.744],
    ["M9", 464.500, 214.832],
    ["M9", 464.500, 262.744],
    ["M9", 464.500, 264.832],
    ["M9", 508.900, 7.332],
    ["M9", 508.900, 9.420],
    ["M9", 508.900, 18.156],
    ["M9", 508.900, 20.244],
    ["M9", 508.900, 62.744],
    ["M9", 508.900, 64.832],
    ["M9", 508.900, 112.744],
    ["M9", 508.900, 114.832],
    ["M9", 508.900, 162.744],
    ["M9", 508.900, 164.832],
    ["M9", 508.900, 212.744],
    ["M9", 508.900, 214.832],
    ["M9", 508.900, 262.744],
    ["M9", 508.900, 264.832],
    ["M9", 514.500, 7.332],
    ["M9", 514.500, 9.420],
    ["M9", 514.500, 18.156],
    ["M9", 514.500, 20.244],
    ["M9", 514.500, 62.744],
    ["M9", 514.500, 64.832],
    ["M9", 514.500, 112.744],
    ["M9", 514.500, 114.832],
    ["M9", 514.500, 162.744],
    ["M9", 514.500, 164.832],
    ["M9", 514.500, 212.744],
    ["M9", 514.500, 214.832],
    ["M9", 514.500, 262.744],
    ["M9", 514.500, 264.832],
    ["M9", 558.900, 7.332],
    ["M9", 558.900, 9.420],
    ["M9", 558.900, 18.156],
    ["M9", 558.900, 20.244],
    ["M9", 558.900, 62.744],
    ["M9", 558.900, 64.832],
    ["M9", 558.900, 112.744],
    ["M9", 558.900, 114.832],
    ["M9", 558.900, 162.744],
    ["M9", 558.900, 164.832],
    ["M9", 558.900, 212.744],
    ["M9", 558.900, 214.832],
    ["M9", 558.900, 262.744],
    ["M9", 558.900, 264.832],
    ["M9", 564.500, 7.332],
    ["M9", 564.500, 9.420],
    ["M9", 564.500, 18.156],
    ["M9", 564.500, 20.244],
    ["M9", 564.500, 62.744],
    ["M9", 564.500, 64.832],
    ["M9", 564.500, 112.744],
    ["M9", 564.500, 114.832],
    ["M9", 564.500, 162.744],
    ["M9", 564.500, 164.832],
    ["M9", 564.500, 212.744],
    ["M9", 564.500, 214.832],
    ["M9", 564.500, 262.744],
    ["M9", 564.500, 264.832],
    ["M9", 608.900, 7.332],
    ["M9", 608.900, 9.420],
    ["M9", 608.900, 18.156],
    ["M9", 608.900, 20.244],
    ["M9", 608.900, 62.744],
    ["M9", 608.900, 64.832],
    ["M9", 608.900, 112.744],
    ["M9", 608.900, 114.832],
    ["M9", 608.900, 162.744],
    ["M9", 608.900, 164.832],
    ["M9", 608.900, 212.744],
    ["M9", 608.900, 214.832],
    ["M9", 608.900, 262.744],
    ["M9", 608.900, 264.832],
    ["M9", 614.500, 7.332],
    ["M9", 614.500, 9.420],
    ["M9", 614.500, 18.156],
    ["M9", 614.500, 20.244],
    ["M9", 614.500, 62.744],
    ["M9", 614.500, 64.832],
    ["M9", 614.500, 112.744],
    ["M9", 614.500, 114.832],
    ["M9", 614.500, 162.744],
    ["M9", 614.500, 164.832],
    ["M9", 614.500, 212.744],
    ["M9", 614.500, 214.832],
    ["M9", 614.500, 262.744],
    ["M9", 614.500, 264.832],
    ["M9", 658.900, 7.332],
    ["M9", 658.900, 9.420],
    ["M9", 658.900, 18.156],
    ["M9", 658.900, 20.244],
    ["M9", 658.900, 62.744],
    ["M9", 658.900, 64.832],
    ["M9", 658.900, 112.744],
    ["M9", 658.900, 114.832],
    ["M9", 658.900, 162.744],
    ["M9", 658.900, 164.832],
    ["M9", 658.900, 212.744],
    ["M9", 658.900, 214.832],
    ["M9", 658.900, 262.744],
    ["M9", 658.900, 264.832],
    ["M9", 664.500, 7.332],
    ["M9", 664.500, 9.420],
    ["M9", 664.500, 18.156],
    ["M9", 664.500, 20.244],
    ["M9", 664.500, 62.744],
    ["M9", 664.500, 64.832],
    ["M9", 664.500, 112.744],
    ["M9", 664.500, 114.832],
    ["M9", 664.500, 162.744],
    ["M9", 664.500, 164.832],
    ["M9", 664.500, 212.744],
    ["M9", 664.500, 214.832],
    ["M9", 664.500, 262.744],
    ["M9", 664.500, 264.832],
]
sources.VSS = [
    ["M9", 33.900, 8.376],
    ["M9", 33.900, 10.464],
    ["M9", 33.900, 19.200],
    ["M9", 33.900, 21.288],
    ["M9", 33.900, 63.788],
    ["M9", 33.900, 65.876],
    ["M9", 33.900, 113.788],
    ["M9", 33.900, 115.876],
    ["M9", 33.900, 163.788],
    ["M9", 33.900, 165.876],
    ["M9", 33.900, 213.788],
    ["M9", 33.900, 215.876],
    ["M9", 33.900, 263.788],
    ["M9", 33.900, 265.876],
    ["M9", 39.500, 8.376],
    ["M9", 39.500, 10.464],
    ["M9", 39.500, 19.200],
    ["M9", 39.500, 21.288],
    ["M9", 39.500, 63.788],
    ["M9", 39.500, 65.876],
    ["M9", 39.500, 113.788],
    ["M9", 39.500, 115.876],
    ["M9", 39.500, 163.788],
    ["M9", 39.500, 165.876],
    ["M9", 39.500, 213.788],
    ["M9", 39.500, 215.876],
    ["M9", 39.500, 263.788],
    ["M9", 39.500, 265.876],
    ["M9", 83.900, 8.376],
    ["M9", 83.900, 10.464],
    ["M9", 83.900, 19.200],
    ["M9", 83.900, 21.288],
    ["M9", 83.900, 63.788],
    ["M9", 83.900, 65.876],
    ["M9", 83.900, 113.788],
    ["M9", 83.900, 115.876],
    ["M9", 83.900, 163.788],
    ["M9", 83.900, 165.876],
    ["M9", 83.900, 213.788],
    ["M9", 83.900, 215.876],
    ["M9", 83.900, 263.788],
    ["M9", 83.900, 265.876],
    ["M9", 89.500, 8.376],
    ["M9", 89.500, 10.464],
    ["M9", 89.500, 19.200],
    ["M9", 89.500, 21.288],
    ["M9", 89.500, 63.788],
    ["M9", 89.500, 65.876],
    ["M9", 89.500, 113.788],
    ["M9", 89.500, 115.876],
    ["M9", 89.500, 163.788],
    ["M9", 89.500, 165.876],
    ["M9", 89.500, 213.788],
    ["M9", 89.500, 215.876],
    ["M9", 89.500, 263.788],
    ["M9", 89.500, 265.876],
    ["M9", 133.900, 8.376],
    ["M9", 133.900, 10.464],
    ["M9", 133.900, 19.200],
    ["M9", 133.900, 21.288],
    ["M9", 133.900, 63.788],
    ["M9", 133.900, 65.876],
    ["M9", 133.900, 113.788],
    ["M9", 133.900, 115.876],
    ["M9", 133.900, 163.788],
    ["M9", 133.900, 165.876],
    ["M9", 133.900, 213.788],
    ["M9", 133.900, 215.876],
    ["M9", 133.900, 263.788],
    ["M9", 133.900, 265.876],
    ["M9", 139.500, 8.376],
    ["M9", 139.500, 10.464],
    ["M9", 139.500, 19.200],
    ["M9", 139.500, 21.288],
    ["M9", 139.500, 63.788],
    ["M9", 139.500, 65.876],
    ["M9", 139.500, 113.788],
    ["M9", 139.500, 115.876],
    ["M9", 139.500, 163.788],
    ["M9", 139.500, 165.876],
    ["M9", 139.500, 213.788],
    ["M9", 139.500, 215.876],
    ["M9", 139.500, 263.788],
    ["M9", 139.500, 265.876],
    ["M9", 183.900, 8.376],
    ["M9", 183.900, 10.464],
    ["M9", 183.900, 19.200],
    ["M9", 183.900, 21.288],
    ["M9", 183.900, 63.788],
    ["M9", 183.900, 65.876],
    ["M9", 183.900, 113.788],
    ["M9", 183.900, 115.876],
    ["M9", 183.900, 163.788],
    ["M9", 183.900, 165.876],
    ["M9", 183.900, 213.788],
    ["M9", 183.900, 215.876],
    ["M9", 183.900, 263.788],
    ["M9", 183.900, 265.876],
    ["M9", 189.500, 8.376],
    ["M9", 189.500, 10.464],
    ["M9", 189.500, 19.200],
    ["M9", 189.500, 21.288],
    ["M9", 189.500, 63.788],
    ["M9", 189.500, 65.876],
    ["M9", 189.500, 113.788],
    ["M9", 189.500, 115.876],
    ["M9", 189.500, 163.788],
    ["M9", 189.500, 165.876],
    ["M9", 189.500, 213.788],
    ["M9", 189.500, 215.876],
    ["M9", 189.500, 263.788],
    ["M9", 189.500, 265.876],
    ["M9", 233.900, 8.376],
    ["M9", 233.900, 10.464],
    ["M9", 233.900, 19.200],
    ["M9", 233.900, 21.288],
    ["M9", 233.900, 63.788],
    ["M9", 233.900, 65.876],
    ["M9", 233.900, 113.788],
    ["M9", 233.900, 115.876],
    ["M9", 233.900, 163.788],
    ["M9", 233.900, 165.876],
    ["M9", 233.900, 213.788],
    ["M9", 233.900, 215.876],
    ["M9", 233.900, 263.788],
    ["M9", 233.900, 265.876],
    ["M9", 239.500, 8.376],
    ["M9", 239.500, 10.464],
    ["M9", 239.500, 19.200],
    ["M9", 239.500, 21.288],
    ["M9", 239.500, 63.788],
    ["M9", 239.500, 65.876],
    ["M9", 239.500, 113.788],
    ["M9", 239.500, 115.876],
    ["M9", 239.500, 163.788],
    ["M9", 239.500, 165.876],
    ["M9", 239.500, 213.788],
    ["M9", 239.500, 215.876],
    ["M9", 239.500, 263.788],
    ["M9", 239.500, 265.876],
    ["M9", 283.900, 8.376],
    ["M9", 283.900, 10.464],
    ["M9", 283.900, 19.200],
    ["M9", 283.900, 21.288],
    ["M9", 283.900, 63.788],
    ["M9", 283.900, 65.876],
    ["M9", 283.900, 113.788],
    ["M9", 283.900, 115.876],
    ["M9", 283.900, 163.788],
    ["M9", 283.900, 165.876],
    ["M9", 283.900, 213.788],
    ["M9", 283.900, 215.876],
    ["M9", 283.900, 263.788],
    ["M9", 283.900, 265.876],
    ["M9", 289.500, 8.376],
    ["M9", 289.500, 10.464],
    ["M9", 289.500, 19.200],
    ["M9", 289.500, 21.288],
    ["M9", 289.500, 63.788],
    ["M9", 289.500, 65.876],
    ["M9", 289.500, 113.788],
    ["M9", 289.500, 115.876],
    ["M9", 289.500, 163.788],
    ["M9", 289.500, 165.876],
    ["M9", 289.500, 213.788],
    ["M9", 289.500, 215.876],
    ["M9", 289.500, 263.788],
    ["M9", 289.500, 265.876],
    ["M9", 333.900, 8.376],
    ["M9", 333.900, 10.464],
    ["M9", 333.900, 19.200],
    ["M9", 333.900, 21.288],
    ["M9", 333.900, 63.788],
    ["M9", 333.900, 65.876],
    ["M9", 333.900, 113.788],
    ["M9", 333.900, 115.876],
    ["M9", 333.900, 163.788],
    ["M9", 333.900, 165.876],
    ["M9", 333.900, 213.788],
    ["M9", 333.900, 215.876],
    ["M9", 333.900, 263.788],
    ["M9", 333.900, 265.876],
    ["M9", 339.500, 8.376],
    ["M9", 339.500, 10.464],
    ["M9", 339.500, 19.200],
    ["M9", 339.500, 21.288],
    ["M9", 339.500, 63.788],
    ["M9", 339.500, 65.876],
    ["M9", 339.500, 113.788],
    ["M9", 339.500, 115.876],
    ["M9", 339.500, 163.788],
    ["M9", 339.500, 165.876],
    ["M9", 339.500, 213.788],
    ["M9", 339.500, 215.876],
    ["M9", 339.500, 263.788],
    ["M9", 339.500, 265.876],
    ["M9", 383.900, 8.376],
    ["M9", 383.900, 10.464],
    ["M9", 383.900, 19.200],
    ["M9", 383.900, 21.288],
    ["M9", 383.900, 63.788],
    ["M9", 383.900, 65.876],
    ["M9", 383.900, 113.788],
    ["M9", 383.900, 115.876],
    ["M9", 383.900, 163.788],
    ["M9", 383.900, 165.876],
    ["M9", 383.900, 213.788],
    ["M9", 383.900, 215.876],
    ["M9", 383.900, 263.788],
    ["M9", 383.900, 265.876],
    ["M9", 389.500, 8.376],
    ["M9", 389.500, 10.464],
    ["M9", 389.500, 19.200],
    ["M9", 389.500, 21.288],
    ["M9", 389.500, 63.788],
    ["M9", 389.500, 65.876],
    ["M9", 389.500, 113.788],
    ["M9", 389.500, 115.876],
    ["M9", 389.500, 163.788],
    ["M9", 389.500, 165.876],
    ["M9", 389.500, 213.788],
    ["M9", 389.500, 215.876],
    ["M9", 389.500, 263.788],
    ["M9", 389.500, 265.876],
    ["M9", 433.900, 8.376],
    ["M9", 433.900, 10.464],
    ["M9", 433.900, 19.200],
    ["M9", 433.900, 21.288],
    ["M9", 433.900, 63.788],
    ["M9", 433.900, 65.876],
    ["M9", 433.900, 113.788],
    ["M9", 433.900, 115.876],
    ["M9", 433.900, 163.788],
    ["M9", 433.900, 165.876],
    ["M9", 433.900, 213.788],
    ["M9", 433.900, 215.876],
    ["M9", 433.900, 263.788],
    ["M9", 433.900, 265.876],
    ["M9", 439.500, 8.376],
    ["M9", 439.500, 10.464],
    ["M9", 439.500, 19.200],
    ["M9", 439.500, 21.288],
    ["M9", 439.500, 63.788],
    ["M9", 439.500, 65.876],
    ["M9", 439.500, 113.788],
    ["M9", 439.500, 115.876],
    ["M9", 439.500, 163.788],
    ["M9", 439.500, 165.876],
    ["M9", 439.500, 213.788],
    ["M9", 439.500, 215.876],
    ["M9", 439.500, 263.788],
    ["M9", 439.500, 265.876],
    ["M9", 483.900, 8.376],
    ["M9", 483.900, 10.464],
    ["M9", 483.900, 19.200],
    ["M9", 483.900, 21.288],
    ["M9", 483.900, 63.788],
    ["M9", 483.900, 65.876],
    ["M9", 483.900, 113.788],
    ["M9", 483.900, 115.876],
    ["M9", 483.900, 163.788],
    ["M9", 483.900, 165.876],
    ["M9", 483.900, 213.788],
    ["M9", 483.900, 215.876],
    ["M9", 483.900, 263.788],
    ["M9", 483.900, 265.876],
    ["M9", 489.500, 8.376],
    ["M9", 489.500, 10.464],
    ["M9", 489.500, 19.200],
    ["M9", 489.500, 21.288],
    ["M9", 489.500, 63.788],
    ["M9", 489.500, 65.876],
    ["M9", 489.500, 113.788],
    ["M9", 489.500, 115.876],
    ["M9", 489.500, 163.788],
    ["M9", 489.500, 165.876],
    ["M9", 489.500, 213.788],
    ["M9", 489.500, 215.876],
    ["M9", 489.500, 263.788],
    ["M9", 489.500, 265.876],
    ["M9", 533.900, 8.376],
    ["M9", 533.900, 10.464],
    ["M9", 533.900, 19.200],
    ["M9", 533.900, 21.288],
    ["M9", 533.900, 63.788],
    ["M9", 533.900, 65.876],
    ["M9", 533.900, 113.788],
    ["M9", 533.900, 115.876],
    ["M9", 533.900, 163.788],
    ["M9", 533.900, 165.876],
    ["M9", 533.900, 213.788],
    ["M9", 533.900, 215.876],
    ["M9", 533.900, 263.788],
    ["M9", 533.900, 265.876],
    ["M9", 539.500, 8.376],
    ["M9", 539.500, 10.464],
    ["M9", 539.500, 19.200],
    ["M9", 539.500, 21.288],
    ["M9", 539.500, 63.788],
    ["M9", 539.500, 65.876],
    ["M9", 539.500, 113.788],
    ["M9", 539.500, 115.876],
    ["M9", 539.500, 163.788],
    ["M9", 539.500, 165.876],
    ["M9", 539.500, 213.788],
    ["M9", 539.500, 215.876],
    ["M9", 539.500, 263.788],
    ["M9", 539.500, 265.876],
    ["M9", 583.900, 8.376],
    ["M9", 583.900, 10.464],
    ["M9", 583.900, 19.200],
    ["M9", 583.900, 21.288],
    ["M9", 583.900, 63.788],
    ["M9", 583.900, 65.876],
    ["M9", 583.900, 113.788],
    ["M9", 583.900, 115.876],
    ["M9", 583.900, 163.788],
    ["M9", 583.900, 165.876],
    ["M9", 583.900, 213.788],
    ["M9", 583.900, 215.876],
    ["M9", 583.900, 263.788],
    ["M9", 583.900, 265.876],
    ["M9", 589.500, 8.376],
    ["M9", 589.500, 10.464],
    ["M9", 589.500, 19.200],
    ["M9", 589.500, 21.288],
    ["M9", 589.500, 63.788],
    ["M9", 589.500, 65.876],
    ["M9", 589.500, 113.788],
    ["M9", 589.500, 115.876],
    ["M9", 589.500, 163.788],
    ["M9", 589.500, 165.876],
    ["M9", 589.500, 213.788],
    ["M9", 589.500, 215.876],
    ["M9", 589.500, 263.788],
    ["M9", 589.500, 265.876],
    ["M9", 633.900, 8.376],
    ["M9", 633.900, 10.464],
    ["M9", 633.900, 19.200],
    ["M9", 633.900, 21.288],
    ["M9", 633.900, 63.788],
    ["M9", 633.900, 65.876],
    ["M9", 633.900, 113.788],
    ["M9", 633.900, 115.876],
    ["M9", 633.900, 163.788],
    ["M9", 633.900, 165.876],
    ["M9", 633.900, 213.788],
    ["M9", 633.900, 215.876],
    ["M9", 633.900, 263.788],
    ["M9", 633.900, 265.876],
    ["M9", 639.500, 8.376],
    ["M9", 639.500, 10.464],
    ["M9", 639.500, 19.200],
    ["M9", 639.500, 21.288],
    ["M9", 639.500, 63.788],
    ["M9", 639.500, 65.876],
    ["M9", 639.500, 113.788],
    ["M9", 639.500, 115.876],
    ["M9", 639.500, 163.788],
    ["M9", 639.500, 165.876],
    ["M9", 639.500, 213.788],
    ["M9", 639.500, 215.876],
    ["M9", 639.500, 263.788],
    ["M9", 639.500, 265.876],
    ["M9", 683.900, 8.376],
    ["M9", 683.900, 10.464],
    ["M9", 683.900, 19.200],
    ["M9", 683.900, 21.288],
    ["M9", 683.900, 63.788],
    ["M9", 683.900, 65.876],
    ["M9", 683.900, 113.788],
    ["M9", 683.900, 115.876],
    ["M9", 683.900, 163.788],
    ["M9", 683.900, 165.876],
    ["M9", 683.900, 213.788],
    ["M9", 683.900, 215.876],
    ["M9", 683.900, 263.788],
    ["M9", 683.900, 265.876],
    ["M9", 689.500, 8.376],
    ["M9", 689.500, 10.464],
    ["M9", 689.500, 19.200],
    ["M9", 689.500, 21.288],
    ["M9", 689.500, 63.788],
    ["M9", 689.500, 65.876],
    ["M9", 689.500, 113.788],
    ["M9", 689.500, 115.876],
    ["M9", 689.500, 163.788],
    ["M9", 689.500, 165.876],
    ["M9", 689.500, 213.788],
    ["M9", 689.500, 215.876],
    ["M9", 689.500, 263.788],
    ["M9", 689.500, 265.876],
]
