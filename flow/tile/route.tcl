# ============================================================================
# route.tcl : tile global and detailed routing
# ============================================================================

source flow/common/scenes.tcl
source flow/tile/settings.tcl

# The kit's hold buffers give more delay for their area than plain buffers,
# so the hold repairs may use them.
unset_dont_use $tile_hold_cells
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_wire_rc -clock -layer $tile_trunk_layer
set_global_routing_layer_adjustment $tile_signal_layers $tile_route_adjustment

set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# ============================================================================
# Global route
# ============================================================================
# Congestion and timing are judged on the global routes, ahead of the
# detailed route.

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets again, from the arrivals on the global routes
read_modes
estimate_parasitics -global_routing

puts "route: global routes before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design_all_nets $tile_slew_margin
repair_timing -setup -setup_margin $tile_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
repair_design_all_nets $tile_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

puts "route: global routes after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end     > $reports/global.txt
report_checks -path_delay max -fields {cap slew fanout} -digits 1 >> $reports/global.txt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $tile_route_bottom \
    -top_routing_layer $tile_route_top \
    -verbose 1

# ============================================================================
# Results
# ============================================================================

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
