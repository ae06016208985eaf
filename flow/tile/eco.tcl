# ============================================================================
# eco.tcl : tile repair on extracted wires and incremental reroute
# ============================================================================

source flow/common/scenes.tcl
source flow/tile/settings.tcl

# The kit's hold buffers give more delay for their area than plain buffers,
# so the hold repairs may use them.
unset_dont_use $tile_hold_cells
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_global_routing_layer_adjustment $tile_signal_layers $tile_route_adjustment

set reports [file dirname $::env(STAGE_OUT)]/reports
set spef    [file rootname $::env(STAGE_OUT)].spef

# ============================================================================
# Timing of the routed tile
# ============================================================================

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef  $spef

# Port budgets again, from the arrivals on the extracted wires
read_modes
read_spef $spef

puts "eco: routed tile before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ============================================================================
# Repair and reroute
# ============================================================================
# Only a tile that misses its margins is touched, because every repair
# round pads narrow hold ends as well and reroutes the nets it changes.
# Nets that the repair leaves alone keep their extracted values.

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set slew_faults [sta::max_slew_violation_count]
if {$setup_slack < $tile_setup_margin || $hold_slack < $tile_hold_margin || $slew_faults > 0} {
    global_route -start_incremental
    repair_design_all_nets $tile_slew_margin
    repair_timing -setup -setup_margin $tile_setup_margin
    repair_timing -hold -hold_margin $tile_hold_margin

    # Hold repair can leave a small buffer driving a whole bus, so the slew
    # limits are repaired once more after it.
    repair_design_all_nets $tile_slew_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $tile_route_bottom \
        -top_routing_layer $tile_route_top \
        -verbose 1

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
    read_modes
    read_spef  $spef
} else {
    puts [format "eco: setup %.1f ps and hold %.1f ps meet their margins, no slew fault, nothing to repair" \
        $setup_slack $hold_slack]
}

# ============================================================================
# Results
# ============================================================================

puts "eco: routed tile after repair"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
