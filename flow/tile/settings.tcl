# ============================================================================
# settings.tcl : tile floorplan and placement settings
# ============================================================================

# Outline
set tile_utilization   0.58
set tile_aspect        7.0

# Rows and taps
set tile_site          asap7sc7p5t
set tile_tap           TAPCELL_ASAP7_75t_L
set tile_tap_step      25

# Power
set tile_strap_pitch   5.4

# Routing
set tile_signal_layers M2-M5
set tile_clock_layers  M4-M5

# Scan
set tile_chains        8
set tile_chain_limit   800
set tile_scan_column   2.0

# Placement
set tile_density       0.66
