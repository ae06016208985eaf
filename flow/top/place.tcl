# ============================================================================
# place.tcl : block scan chains, placement and design repair
# ============================================================================

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/common/scan.tcl
source flow/top/scan.tcl
source flow/top/lane_report.tcl
source flow/top/row.tcl
source tools/hooks.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Estimates from the kit's extraction rules
estimate_by_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_repair_price $top_area_per_period

set block [ord::get_db_block]
set tiles [row_tiles]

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
# Port registers and lane repeaters stand fixed from the earlier stages. The
# other cells of the block are held by a region to the strip below the pin
# band, where one clock branch reaches every register alike. The soft
# blockages alone let a few registers drift north towards the reset and scan
# pins. The placer treats a region as a fence, so every movable cell joins
# the group, and the placement is not timing-driven, because that mode adds
# buffers of its own, which would stand outside the fence. The region is
# removed once the cells are placed, so that later repairs may place their
# cells anywhere.

set micron [$block getDbUnitsPerMicron]
set halo_y [expr {round([lindex $top_tile_halo 1] * $micron)}]
set band   [expr {round($top_pin_band * $micron)}]
set foot   [expr {[[[lindex $tiles 0] getBBox] yMin] - $halo_y - $band}]
set die    [$block getDieArea]
set region [odb::dbRegion_create $block strip_cells]
odb::dbBox_create $region [$die xMin] [$die yMin] [$die xMax] $foot
set group  [odb::dbGroup_create $region strip_cells]
foreach inst [$block getInsts] {
    if {![$inst isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED PLACED}} {
        $group addInst $inst
    }
}
puts "place: [llength [$group getInsts]] cells held to the strip"

global_placement -density $top_density

set outside 0
foreach inst [$group getInsts] {
    if {[[$inst getBBox] yMax] > $foot} {
        incr outside
    }
}
puts "place: $outside held cells above the strip"
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Port buffers
# scan_en is constant under case analysis in both modes, which the port
# buffering passes over, so it gets its buffer by name.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port

# The tile row chains leave tile 15 straight for their ports, and the
# functional mode holds the tiles' scan outputs low, which the port
# buffering passes over too. Each gets a buffer below its pin. The port
# keeps the net of its own name, and the tile's output moves to a new net,
# because a net named as a port but not joined to it reads as that port in
# sign-off's netlist and closes a loop through the buffer.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isBlock]} {
            regexp {\[(\d+)\]} [$bterm getName] -> index
            set buffer [odb::dbInst_create $block $buffer_master scan_out_port_$index]
            set chain  [odb::dbNet_create $block scan_out_tile_$index]
            foreach load [$net getITerms] {
                $load disconnect
                $load connect $chain
            }
            [$buffer findITerm A] connect $chain
            [$buffer findITerm Y] connect $net
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            $buffer setLocation [$pin xCenter] [expr {[$pin yMin] - 2 * [$buffer_master getHeight]}]
            $buffer setPlacementStatus PLACED
        }
    }
}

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
set reports [file dirname $::env(STAGE_OUT)]/reports
split_paths 5 $reports/placed.paths.txt
split_paths 5 $reports/placed.lanes.txt -through [get_nets lane_*]

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(STAGE_OUT)].v
