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

# The south strip holds the port, quad, credit and decoder logic and the
# lane drivers beside their registers. The lane repeaters stand in the gaps,
# so the strip is held to six steps of 4.32 um, which keeps the die under
# its area goal.
set top_south_strip   25.92

# Rows stop short of the south and north edges. The south inset keeps the
# strip's M5 straps off the M5 pins, and the north inset keeps the last rail
# and the straps that end on it inside the die.
set top_core_inset    {1.08 0.54}

# Rows and blockages keep this far from a tile, x and y
set top_tile_halo     {0.216 0.54}

# Height of the band below each tile that is kept free of cells (24 rows)
set top_pin_band      6.48

set top_site          asap7sc7p5t
set top_tap           TAPCELL_ASAP7_75t_L
set top_tap_step      25

# ============================================================================
# Routing
# ============================================================================

set top_signal_layers M2-M7
set top_clock_layers  M4-M7
set top_route_bottom  M2
set top_route_top     M7
set top_route_seconds 3600

# Share of each layer's capacity that the global router leaves unused in
# the south strip
set top_strip_adjust  {M2 0.3 M4 0.3 M6 0.5}

# ============================================================================
# Lane nets
# ============================================================================
# The lane nets run along the row on M6 in a band over the tiles, from the
# tile row's foot up to the band height, and reach the registers and tile
# pins on M7. Their repeaters stand in the gap rows at the height of the
# net's own track. Power crosses the band on M6 and M7 only in its windows,
# which feed the tiles' middles and the gap repeaters. The lane stage reads
# the grid's rows from the floorplan and leaves their tracks out. Heights in
# um above the tile row's foot.

set top_lane_layers     M6-M7
set top_lane_band       151.2
set top_lane_windows    {{38.34 40.50} {78.30 80.46} {112.32 119.34}}
set top_lane_spacing    128.304
set top_lane_least      64.0

# Repeaters by energy, cheapest first, each with its drive resistance
# (kohm), input capacitance (fF) and intrinsic delay (ps) at SS, and the M6
# wire (kohm/um, fF/um), as the specification's stage table derives them.
# Each chain takes the first repeater that keeps it within the delay of the
# longest chain in the last, less the margin (ps). SLVT stops at a count
# that keeps the top's share well under its limit.
set top_lane_cells {
    BUFx6f_ASAP7_75t_L   {0.860 1.16 19.1}
    BUFx6f_ASAP7_75t_SL  {0.730 1.20 15.5}
    BUFx12f_ASAP7_75t_L  {0.449 2.26 19.2}
    BUFx12f_ASAP7_75t_SL {0.384 2.34 15.8}
}
set top_lane_wire          {0.01186 0.176}

# With the edges that a chain carries and the routed wire, every repeater's
# stage is 34 to 36% slower than the model, the smaller cells no more than
# the largest, so their slower edges need no margin of their own. A margin
# of 10 ps kept 1,165 BUFx12f repeaters where 490 serve (run B12-hold-e).
set top_lane_budget_margin 0.0
set top_lane_fast_cells    5400
set top_lane_strip_sites   18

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
# middle of every gap and margin, and each gap has three wider pairs on either
# side of its middle pair for the lane repeaters. M8 groups lie at the ends
# of the strip's cell rows, in the lane band's power windows and above the
# band, and M9 columns follow the 50 um bump pitch in x. Three wide M9 straps
# fill most of each 16 um bump pad, because the window at the tile middle
# has no bump and is fed along M9 from the bump rows on either side. They
# stand 3.0 um apart, since the generator drops an M9 strap that lies
# within about 2 um of one drawn by an earlier call.

set top_m5_per_tile   4
set top_m5_width      0.12
set top_m5_spacing    0.072
set top_gap_pairs     3
set top_gap_width     0.312
set top_gap_spacing   0.096
set top_m8_width      0.544
set top_m8_gap        0.5
set top_m8_pairs      2
set top_strip_pairs   4
set top_m9_width      3.0
set top_m9_gap        3.0
set top_m9_straps     3
set top_m9_pitch      50.0
set top_bump_pitch    50.0
set top_bump_pad      16.0

# ============================================================================
# Placement
# ============================================================================

set top_density       0.35
set top_port_columns  8
set top_buffer_rows   2
set top_chains        8
set top_chain_limit   800

# ============================================================================
# Clock tree
# ============================================================================
# LVT cells throughout. The north trunk ends in eight buffers that each feed
# two tile clk pins. The feed cells stand ahead of the south root, which
# halves the tile row five times to 32 taps, and each tap drives the gate
# copies and leaf buffers within its span directly.
#
# The port budgets count from the mean arrival at the block's registers,
# which a flat analysis takes over the tiles' flops as well. The trunk
# cells delay the tile clk pins and the feed cells the block's own
# registers, so that both means agree at the sign-off extraction. With one
# trunk cell and no feed cell the block's registers averaged 370.9 ps at SS
# and the tiles' flops 342.9 ps, 28 ps apart (run B08-clock-a). A second
# BUFx16f brings the estimate to about 5 ps at SS and 2 ps at FF, where a
# third overshot to about -11 ps (runs B08-clock-b to B08-clock-d).

set top_clock_root_cell     BUFx24_ASAP7_75t_L
set top_clock_gap_cell      BUFx16f_ASAP7_75t_L
set top_clock_trunk_cells   {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set top_clock_feed_cells    {}
set top_clock_north_cells   {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set top_clock_south_cells   {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set top_clock_gap_height    0.5
set top_clock_south_height  12.0
set top_clock_gate_cell     ICGx5_ASAP7_75t_L
set top_clock_leaf_cell     BUFx4_ASAP7_75t_L
set top_clock_leaf_sinks    24
set top_clock_leaf_reach    20.0
set top_clock_layer         M6
set top_trunk_layers        M6-M7

# ============================================================================
# Timing repair
# ============================================================================
# Margins in ps, slew margin in percent. Hold keeps 20 ps, because sign-off
# reads hold at FF worse than the flow does (by about 16 ps on the lanes into
# the quad skid registers in run B06-lanes-d), and flat timing reads hold
# inside the tiles somewhat worse than the tile's own views.

set top_setup_margin        0
set top_hold_margin         20
set top_slew_margin         20
set top_hold_cells          {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# The shader inputs run from a port buffer through one delay cell to a
# register, and keep a margin of their own. On the routed trees of runs
# B12-hold-c to B12-hold-e, sign-off read their hold at FF at most 3.1 ps
# worse than the flow (medians -0.2 to 1.0 ps), so 5 ps leaves about 2 ps
# over the largest difference.
set top_input_hold_margin   5

# Delay cells for the shader inputs, each with its delay (ps) at FF with
# the early derate as the timer read it in the routed block of release 1.2.
# The padding takes a larger cell where one falls short, so these figures
# only set the size that it tries first.
set top_pad_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set top_pad_delays {14.5 24.7 33.5 41.0}
set top_input_buffer_cell BUFx2_ASAP7_75t_R

# Scan links are short nets between neighbouring flops, which the flow's
# extraction reads as sign-off does. They are timed in the shift mode with
# no hold uncertainty, so the margin keeps 12 ps over sign-off on them,
# where the full 20 ps serve the lane paths. With the full margin, 4,872
# of the 13,014 hold buffers at the clock-tree stage padded scan links of
# about 16 ps slack (run B09-power-d).
set scan_hold_uncertainty   0

# Sign-off reads the routed lanes slower than the flow's own extraction, so
# the repair on extracted wires aims past zero. A higher aim made the repair
# stop after a few rounds.
set top_routed_margin       20
set top_routed_rounds       6

# Area that one percent of the period is worth to the repairs, in percent.
# The strips and gaps are mostly empty, and the lane repeaters drive long
# wires, so speed is bought with larger cells.
set top_area_per_period     30
set top_effort              high

# ============================================================================
# Fill
# ============================================================================
# Largest first, for each threshold in the layout, since a filled row takes
# fill of its neighbours' implant

set top_fill_cells {
    DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L  DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L   FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_R  DECAPx6_ASAP7_75t_R  DECAPx4_ASAP7_75t_R  DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R   FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
    DECAPx1_ASAP7_75t_SL  FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
