# ============================================================================
# settings.tcl : tile settings by stage of the flow
# ============================================================================

# Outline
# The block's floorplan, grid and routing stand on the tile's pins, so the
# outline stays at the hand-off size of 613 sites by 859 rows. The measured
# cell area must keep utilization within a point of 58%.
set tile_utilization        0.58
set tile_aspect             7.0
set tile_sites              613
set tile_rows               859
set tile_utilization_spread 0.01

# Rows and taps
set tile_site               asap7sc7p5t
set tile_tap                TAPCELL_ASAP7_75t_L
set tile_tap_step           25

# Power
set tile_strap_pitch        5.4

# Routing
set tile_signal_layers      M2-M5
set tile_clock_layers       M4-M5
set tile_route_bottom       M2
set tile_route_top          M5
set tile_route_adjustment   0.25

# Scan
set tile_chains             8
set tile_chain_limit        800
set tile_scan_column        2.0

# Placement
# The lane band along the south edge holds the registers of the lane ports
# and one port buffer per lane pin at the band's own density.
set tile_density            0.66
set tile_lane_ports         {pix_valid pix_slot pix_data pix_credit slot_busy req_valid req_data}
set tile_lane_density       0.6
set tile_lane_buffer        BUFx2_ASAP7_75t_L

# Clock tree
# Spines and branches are SLVT BUFx12, for their shorter stage delay at SS
# and an input half that of BUFx16f or BUFx24, so that the feed and the
# trunks carry less load. The second root is a BUFx12 too, since every fF
# more on the clk pin delays both feeds. Gate copies serve up to 32
# registers across the tile's width and are LVT, which halves their
# internal power, except under the two outer trunks of the far feed, whose
# flops are the latest.
set tile_clock_root_cell      BUFx16f_ASAP7_75t_SL
set tile_clock_near_root_cell BUFx12_ASAP7_75t_SL
set tile_clock_spine_cell     BUFx12_ASAP7_75t_SL
set tile_clock_branch_cell    BUFx12_ASAP7_75t_SL
set tile_clock_branches       16
set tile_clock_branch_loads   12
set tile_clock_band_loads     10
set tile_clock_gate_cell      ICGx5_ASAP7_75t_L
set tile_clock_fast_gate_cell ICGx5_ASAP7_75t_SL
set tile_clock_fast_trunks    {south_edge south_outer}
set tile_clock_leaf_cell      BUFx4_ASAP7_75t_SL
set tile_clock_leaf_sinks     32
set tile_clock_band_sinks     12
set tile_clock_leaf_reach     34.0
set tile_trunk_layer          M5

# Spacing of the feeds, trunks and branch nets, as a multiple of the least.
# Five times the least puts the neighbours at 0.12 um, where the kit's
# extraction rules give M5 about a third of its coupling at 0.024 um.
set tile_clock_trunk_spacing  {M4:M5 *5}

# Trunks by the first of the 16 height steps that they serve, with the
# height of their spine as a fraction of the tile height. The lane band
# has a trunk of its own. The trunks of the north half and of the inner
# south quarter hang on the second root.
set tile_clock_trunks {
    south_edge    0   0.40
    south_outer   2   0.40
    south_inner   4   0.50
    south_centre  6   0.50
    north_inner   8   0.50
    north_outer   12  0.75
}
set tile_clock_lane_spine     0.40
set tile_clock_near_trunks    {north_outer north_inner south_centre south_inner}

# Timing repair, in ps
# The hold margin covers sign-off's extraction, which read the lane inputs
# about 5 ps worse at FF than the layout tool's own (run T06-tile-c).
set tile_setup_margin       0
set tile_hold_margin        10
set tile_hold_cells         {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Slew repair stops 10% short of the limit, since sign-off's extraction read
# six pins 0.4 ps over a limit that the flow saw as met (run T04-tile-signoff)
set tile_slew_margin        10

# Fill, largest first
# The gaps beside SLVT clock cells take SLVT fillers, since each threshold
# needs its own implant. No SLVT decap is used, because it leaks the most.
set tile_fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
