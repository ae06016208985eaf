# ============================================================================
# settings.tcl : tile settings by stage of the flow
# ============================================================================

# Outline
set tile_utilization        0.58
set tile_aspect             7.0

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
set tile_density            0.66

# Clock tree
set tile_clock_root_cell    BUFx16f_ASAP7_75t_L
set tile_clock_spine_cell   BUFx24_ASAP7_75t_L
set tile_clock_branch_cell  BUFx10_ASAP7_75t_L
set tile_clock_branches     16
set tile_clock_branch_loads 20
set tile_clock_gate_cell    ICGx5_ASAP7_75t_L
set tile_clock_leaf_cell    BUFx4_ASAP7_75t_L
set tile_clock_leaf_sinks   24
set tile_clock_leaf_reach   20.0
set tile_trunk_layer        M5

# Timing repair, in ps
set tile_setup_margin       0
set tile_hold_margin        5
set tile_hold_cells         {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Slew repair stops 10% short of the limit, since sign-off's extraction read
# six pins 0.4 ps over a limit that the flow saw as met
set tile_slew_margin        10

# Fill, largest first
set tile_fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}
