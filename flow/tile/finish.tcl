# ============================================================================
# finish.tcl : tile fill, checks, final database and reports
# ============================================================================

source flow/common/scenes.tcl
source flow/tile/settings.tcl
set ::clock_tree_built 1
read_modes

set final   [file rootname $::env(STAGE_OUT)]
set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports
file mkdir $reports

# ============================================================================
# Fill
# ============================================================================
# Decap cells carry M1 of their own beside wires that are already routed,
# so the router's check below must pass on the filled rows.

filler_placement $tile_fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

drt::check_drc -output_file $reports/final_drc.rpt

# ============================================================================
# Final database
# ============================================================================

write_db      $final.odb
write_def     $final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================
# Every scene reads the same extraction, since the kit has one set of rules.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef  $final.spef

# Port budgets again, from the arrivals on the extracted wires
read_modes
read_spef $final.spef

set report $reports/final.txt
report_design_area > $report
foreach scene {slow fast shift_slow shift_fast} {
    set channel [open $report a]
    puts $channel "\nScene $scene"
    close $channel
    report_clock_latency -scenes $scene -digits 1                                >> $report
    report_clock_skew -scenes $scene -digits 1                                   >> $report
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end >> $report
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end >> $report
}
source flow/common/summary.tcl
