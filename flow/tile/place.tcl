# ============================================================================
# place.tcl : tile scan stitching, placement and design repair
# ============================================================================

source flow/common/open.tcl
source flow/tile/settings.tcl
source flow/common/scan.tcl
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

# ============================================================================
# Scan chains
# ============================================================================
# A first placement gives the flop locations by which the chains are
# stitched. The timed placement below starts afresh with the chains in.

global_placement -density $tile_density
stitch_scan_chains $tile_chains $tile_scan_column $tile_chain_limit

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $tile_density

# Port buffers
# They go in once the cells are placed, so that each lands beside its pin.
# scan_en is constant under case analysis in both modes, which the port
# buffering passes over, so it gets its buffer by name.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(STAGE_OUT)].v
