# ============================================================================
# congestion.tcl : trial global route of the placed block
# ============================================================================

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/lane_report.tcl
source tools/hooks.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
keep_nets_on_layers $top_lane_layers [get_nets lane_*]
estimate_by_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The lane nets cross the tiles on M6 and M7, so usage is reported by layer
# and by region. Nothing of this route is kept.
global_route -congestion_report_file [file rootname $::env(REPORT)].rpt -verbose

set report $::env(REPORT)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1          > $report
report_tns -digits 1                      >> $report
report_wire_length -summary -global_route >> $report
split_paths 5 [file rootname $report].paths.txt
split_paths 5 [file rootname $report].lanes.txt -through [get_nets lane_*]
