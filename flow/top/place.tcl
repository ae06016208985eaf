# ============================================================================
# place.tcl : block scan chains, placement and design repair
# ============================================================================

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/common/scan.tcl
source flow/top/scan.tcl
source tools/hooks.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Estimates foretell the extraction of the kit's rules
estimate_by_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_repair_price $top_area_per_period

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]

# ============================================================================
# Scan chains
# ============================================================================
# The tile row chains follow the lanes from west to east. The block's own
# chains are stitched by the flop locations of a first placement, and the
# timed placement below starts afresh with them in.

join_tile_chains $tiles $top_chains
global_placement -density $top_density
stitch_block_chains $top_chains $top_chain_limit
drop_unloaded

# ============================================================================
# Placement
# ============================================================================
# Port registers stand fixed below their pins from the floorplan on.

global_placement -timing_driven -density $top_density

# The soft blockages still let a few registers drift out of the south strip,
# towards the reset and scan pins on the north edge. They are moved straight
# down into the strip below the pin band, where the clock tree reaches every
# register alike.
set micron [$block getDbUnitsPerMicron]
set halo_y [expr {round([lindex $top_tile_halo 1] * $micron)}]
set band   [expr {round($top_pin_band * $micron)}]
set foot   [expr {[[[lindex $tiles 0] getBBox] yMin] - $halo_y - $band}]
set moved  0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && [$box yMax] > $foot} {
        $inst setLocation [$box xMin] [expr {$foot - [$box dy]}]
        incr moved
    }
}
puts "place: $moved registers moved into the south strip"

# Port buffers
# scan_en is constant under case analysis in both modes, which the port
# buffering passes over, so it gets its buffer by name.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Supply
# ============================================================================

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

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
