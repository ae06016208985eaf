# ============================================================================
# settings.tcl : block floorplan, grid and placement settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================
# Tile origins stand on a common step of the sites (0.054 um) and the M3 and
# M5 tracks (0.036, 0.048 um) in x, and of even row pairs and the M4 tracks
# in y, so that tile pins and rails meet the block's grids.

set top_aspect        2.7
set top_gap_limit     10.0
set top_margin        10.0
set top_north_least   4.0
set top_x_step        0.432
set top_y_step        4.32

# The south strip is half again as tall as first planned (20 um), because the
# repeaters of the lane nets crowd it. With the tile's timing arcs in, the
# trial global route overflowed at 21.6 and 25.9 um and closed at 30.2 um.
set top_south_strip   30.0

# Rows stop short of the south and north edges. The south inset keeps the
# strip's M5 straps off the M5 pins, and the north inset keeps the last rail
# and the straps that end on it inside the die.
set top_core_inset    {1.08 0.54}

# Rows and blockages keep this far from a tile, x and y
set top_tile_halo     {0.216 0.54}

set top_site          asap7sc7p5t
set top_tap           TAPCELL_ASAP7_75t_L
set top_tap_step      25

# ============================================================================
# Routing
# ============================================================================

set top_signal_layers M2-M7
set top_clock_layers  M4-M7

# ============================================================================
# Pins
# ============================================================================

set top_south_pitch   0.192
set top_south_layers  {M5 M7}
set top_north_layer   M7
set top_north_pitch   0.64
set top_pin_depth     0.192

# ============================================================================
# Power
# ============================================================================
# M5 strap pairs repeat at a quarter of the tile pitch with one pair down the
# middle of every gap and margin. M8 pairs cross the south strip and the tile
# row, and M9 pairs follow the 50 um bump pitch.

set top_m5_per_tile   4
set top_m5_width      0.12
set top_m5_spacing    0.072
set top_m8_width      1.6
set top_m8_spacing    1.0
set top_m8_step       50.0
set top_m9_width      1.6
set top_m9_pitch      50.0

# ============================================================================
# Placement
# ============================================================================

set top_density       0.35
set top_port_columns  8
set top_buffer_rows   2
set top_chains        8
set top_chain_limit   800
