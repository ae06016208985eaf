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
# Lane band
# ============================================================================
# The first registers behind the lane inputs and the last ones ahead of the
# lane outputs are fenced into a band along the south edge, under their
# pins, so that the block's lane wires keep most of their cycle. The band is
# as tall as these registers and the port buffers need at the lane density.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# Registers reached from a net through logic alone, forward or backward
proc nearest_registers {net direction} {
    set found {}
    set seen  {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Lane ports by the names of their buses
proc lane_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        regexp {^[^\[]+} [$bterm getName] base
        if {$base in $::tile_lane_ports} {
            lappend ports $bterm
        }
    }
    return $ports
}

set lane_registers {}
foreach bterm [lane_ports] {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach inst [nearest_registers [$bterm getNet] $direction] {
        dict set lane_registers [$inst getName] $inst
    }
}

# Cell area in database units
proc cell_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set band_area [expr {[llength [lane_ports]] * [cell_area [[ord::get_db] findMaster $tile_lane_buffer]]}]
foreach inst [dict values $lane_registers] {
    set band_area [expr {$band_area + [cell_area [$inst getMaster]]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows  [expr {int(ceil($band_area / ($tile_lane_density * [$die dx] * $row_height)))}]
set band_top   [expr {[$die yMin] + $band_rows * $row_height}]

set lane_region [odb::dbRegion_create $block lane_band]
odb::dbBox_create $lane_region [$die xMin] [$die yMin] [$die xMax] $band_top
set lane_group [odb::dbGroup_create $lane_region lane_band]
foreach inst [dict values $lane_registers] {
    $lane_group addInst $inst
}
puts [format "place: %d lane registers in a band of %d rows, %.2f um" \
    [dict size $lane_registers] $band_rows [expr {double($band_top - [$die yMin]) / $micron}]]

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

# Lane port buffers join the band, since legalization keeps others out of it
foreach bterm [lane_ports] {
    foreach iterm [[$bterm getNet] getITerms] {
        $lane_group addInst [$iterm getInst]
    }
}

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
