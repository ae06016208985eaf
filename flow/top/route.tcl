# ============================================================================
# route.tcl : block global route, repair on routes and detailed route
# ============================================================================

source flow/common/scenes.tcl
source flow/top/settings.tcl
source flow/top/lane_report.tcl
source tools/hooks.tcl

# The kit's hold buffers give more delay for their area than plain buffers,
# so the hold repairs may use them.
unset_dont_use $top_hold_cells
set ::clock_tree_built 1
set ::input_hold_offset [expr {$top_hold_margin - $top_input_hold_margin}]
read_modes

set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_wire_rc -clock -layer $top_clock_layer

# Estimates from the kit's extraction rules
estimate_by_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_repair_price $top_area_per_period

set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

proc report_stage {label} {
    puts "route: $label"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# ============================================================================
# Global route
# ============================================================================
# The run is judged here, before detailed routing, by timing on the global
# routes and by the edges that lack tracks of their own. The overflow that
# the router reports counts against the strip's cut capacity and stays.

# The strip keeps room for its own nets, so long lane runs go over the tiles
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set foot   [expr {1e12}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set foot [expr {min($foot, [[$inst getBBox] yMin])}]
    }
}
set strip [list 0 0 [expr {double([[$block getDieArea] xMax]) / $micron}] [expr {double($foot) / $micron}]]
foreach {layer share} $top_strip_adjust {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment $share
}

keep_nets_on_layers $top_trunk_layers [get_nets clock_*_clk]
keep_nets_on_layers $top_lane_layers [get_nets lane_*]

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global routes before repair"

# The design rule repairs cover the scan_en tree too, and run again after
# timing repair, which may stretch it. Hold is repaired on extracted wires
# alone. Here it added 2,766 hold buffers for 317 endpoints, 1,673 of them
# on shader inputs that the extraction then read up to 31 ps over their
# margin, where the repair on extracted wires needed 159 (runs B12-hold-b
# and B12-hold-c).
global_route -start_incremental
repair_design_all_nets $top_slew_margin
repair_timing -setup -setup_margin $top_setup_margin
repair_design_all_nets $top_slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage "global routes after repair"

report_checks -path_delay max -group_path_count 20 -format end    > $reports/global.txt
report_checks -path_delay max -fields {cap slew fanout} -digits 1 >> $reports/global.txt
report_checks -path_delay min -fields {cap slew fanout} -digits 1 >> $reports/global.txt
split_paths 5 $reports/global.paths.txt -scenes slow
split_paths 5 $reports/global.lanes.txt -scenes slow -through [get_nets lane_*]

# ============================================================================
# Detailed route
# ============================================================================

# A route that does not close ends after the time limit with its markers
# left, so that the run can be judged from the layout.
set route_args [list -bottom_routing_layer $top_route_bottom -top_routing_layer $top_route_top]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_args \
    -droute_time_limit $top_route_seconds -verbose 1

# The port budgets follow the routed tree, so the constraints are read again
# on extracted wires, where the register nearest the mean arrival may differ
# from the estimate's. The loads that they set are timed right only once the
# parasitics are read once more.
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef  $spef
read_modes
read_spef  $spef
report_stage "extracted wires before repair"

# ============================================================================
# Repair on extracted wires
# ============================================================================
# Late long nets are first routed again on faster layers, then repaired,
# rerouted and extracted in rounds that are undone where they lose.

repair_routed $top_routed_margin $top_hold_margin $top_routed_rounds \
    [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] $route_args

# No timing repair follows, so only true slew misses are mended here. With
# a margin, the repair put buffers on late lanes at this point, which cost
# them setup that no later step wins back.
global_route -start_incremental
repair_design_all_nets 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt {*}$route_args -verbose 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef  $spef
report_stage "extracted wires after repair"
split_paths 5 $reports/routed.paths.txt -scenes slow
split_paths 5 $reports/routed.lanes.txt -scenes slow -through [get_nets lane_*]

# ============================================================================
# Results
# ============================================================================

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
