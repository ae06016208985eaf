# ============================================================================
# trial.tcl : edge clamp change on the synthesized tile
# ============================================================================

source flow/common/settings.tcl
read_verilog $::env(NETLIST)
link_design ta_tile
set ::MODE func
read_sdc $::env(SDC)

set stage_pins {u_seam_remap.tap_face*/D u_seam_remap.tap_u*/D u_seam_remap.tap_v*/D}

proc stage_report {when} {
    set cells [llength [[ord::get_db_block] getInsts]]
    set path  [lindex [find_timing_paths -to [get_pins -hierarchical $::stage_pins] \
        -path_delay max -sort_by_slack] 0]
    puts [format "trial: %s: %d cells, stage 16 worst setup slack %.1f ps, tile %.1f ps" \
        $when $cells [get_property $path slack] [sta::worst_slack -max]]
}

stage_report before
source flow/eco/edge_clamp.tcl
if {[info exists ::env(CLAMP_OFF)]} {
    source flow/eco/clamp_off.tcl
}
stage_report after
report_checks -to [get_pins -hierarchical $stage_pins] -path_delay max

write_verilog $::env(NETLIST_OUT)
