# ============================================================================
# floorplan.tcl : tile outline, rows, pins, taps, scan flops and grid
# ============================================================================

source flow/common/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set ::MODE func
read_sdc $::env(SDC)
source flow/common/wires.tcl
source flow/tile/settings.tcl
source flow/common/scan.tcl

# ============================================================================
# Outline
# ============================================================================
# Cell area counts every flop at the size of its scan twin, since the swap
# follows. The outline that 58% and 7:1 would give is reported, and the
# fixed outline is used as long as its utilization stays near 58%.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $tile_site]
    if {$site ne "NULL"} {
        break
    }
}
set site_w [expr {double([$site getWidth]) / $micron}]
set row_h  [expr {double([$site getHeight]) / $micron}]
set width  [expr {sqrt($area / ($tile_utilization * $tile_aspect))}]
set sites  [expr {int(ceil($width / $site_w))}]
set rows   [expr {int(ceil($tile_aspect * $sites * $site_w / $row_h))}]
puts [format "floorplan: cell area %.1f um2 gives %d sites by %d rows" $area $sites $rows]

set width       [expr {$tile_sites * $site_w}]
set height      [expr {$tile_rows * $row_h}]
set utilization [expr {$area / ($width * $height)}]
if {abs($utilization - $tile_utilization) > $tile_utilization_spread} {
    error [format "floorplan: %.1f%% utilization in the fixed outline, %.0f%% planned" \
        [expr {100.0 * $utilization}] [expr {100.0 * $tile_utilization}]]
}

initialize_floorplan -site $tile_site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

puts [format "floorplan: tile %.3f x %.3f um, %d rows, utilization %.1f%%" \
    $width $height $tile_rows [expr {100.0 * $utilization}]]

# ============================================================================
# Taps, grid, pins and scan flops
# ============================================================================
# Pins follow the grid, since they keep clear of the power straps. New scan
# flops are joined to the supply nets afterwards.

tapcell -distance $tile_tap_step \
    -tapcell_master $tile_tap \
    -endcap_master  $tile_tap

source flow/tile/power.tcl
source flow/tile/pins.tcl
swap_scan_flops
global_connect

write_db $::env(STAGE_OUT)
