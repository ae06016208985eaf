# ============================================================================
# tile_eco.tcl : edge clamp ECO rounds on the routed tile
# ============================================================================

source flow/common/scenes.tcl
source flow/tile/settings.tcl
unset_dont_use $tile_hold_cells
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_global_routing_layer_adjustment $tile_signal_layers $tile_route_adjustment

set block   [ord::get_db_block]
set out     [file rootname $::env(STAGE_OUT)]
set work    [file dirname $::env(STAGE_OUT)]
set reports $work/reports
file mkdir $reports
set spef    $out.spef
set rounds  4

# ============================================================================
# Start cells
# ============================================================================
# Every cell of release 1.1 but fill stays where it is. Fill and decap cells
# are taken out in each round and put back after routing.

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_cells] start cells after fill removal"

# Nets whose pins change in a round lose their wires
proc pin_sets {} {
    set sets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set sets [$net getName] [lsort [lmap iterm [$net getITerms] \
            {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $sets
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [pin_sets] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed [$::block findNet $name]
        }
    }
    return $changed
}

# Unplaced new cells start where their nets are short, so that legalizing
# puts them into free sites close by: a cell that drives a flop's D pin at
# that flop, any other at the mean place of the placed cells that drive its
# inputs, so that the pins of release 1.1 that it loads see a short wire.
proc placed {inst} {
    return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [placed [$other getInst]]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return $drivers
}

proc flop_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[[$other getMTerm] getName] eq "D" && [placed [$other getInst]]} {
                return [$other getInst]
            }
        }
    }
    return ""
}

proc place_new_cells {} {
    set pending {}
    foreach inst [$::block getInsts] {
        if {![placed $inst]} {
            lappend pending $inst
        }
    }
    for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
        set left {}
        foreach inst $pending {
            set flop [flop_load $inst]
            set near [expr {$flop ne "" ? [list $flop] : [input_drivers $inst]}]
            if {![llength $near]} {
                lappend left $inst
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach peer $near {
                lassign [$peer getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $inst setLocation [expr {$sum_x / [llength $near]}] [expr {$sum_y / [llength $near]}]
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} {
        error "eco: [llength $pending] new cells have no placed neighbour"
    }
}

# Legalize with every start cell locked, so that only new and resized
# cells move
proc legalize {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name]} {
            $inst setPlacementStatus [dict get $::start_cells $name]
        }
    }
    check_placement -verbose
}

# Repairs touch only cells and nets of the ECO: every start cell, and every
# net between start cells alone, is held
proc hold_start_cells {held} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
    foreach net [$::block getNets] {
        set own 1
        foreach iterm [$net getITerms] {
            if {![dict exists $::start_cells [[$iterm getInst] getName]]} {
                set own 0
                break
            }
        }
        if {$own} {
            $net setDoNotTouch $held
        }
    }
}

proc timing_line {when} {
    set stage [lindex [find_timing_paths -to [get_pins -hierarchical \
        {u_seam_remap.tap_face*/D u_seam_remap.tap_u*/D u_seam_remap.tap_v*/D}] \
        -path_delay max -sort_by_slack] 0]
    puts [format "eco: %s: setup %.1f ps (stage 16 %.1f ps), hold %.1f ps, %d slew faults, %d cells" \
        $when [sta::worst_slack -max] [get_property $stage slack] [sta::worst_slack -min] \
        [sta::max_slew_violation_count] [llength [$::block getInsts]]]
}

proc extract_and_read {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::spef
    read_spef  $::spef
    read_modes
    read_spef  $::spef
}

# ============================================================================
# Rounds
# ============================================================================
# The first round makes the netlist change. Each later round repairs what
# the extracted wires of the one before show, and the rounds end once a
# repair adds no cell.

read_spef $::env(SPEF_IN)
read_modes
read_spef $::env(SPEF_IN)
timing_line "release 1.1"

for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        remove_fillers
    }
    set pins_before [pin_sets]
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental

    if {$round == 1} {
        source flow/eco/edge_clamp.tcl
        place_new_cells
    } else {
        hold_start_cells 1
        repair_design -slew_margin $tile_slew_margin
        repair_timing -setup -setup_margin $tile_setup_margin
        repair_timing -hold -hold_margin $tile_hold_margin
        hold_start_cells 0
        place_new_cells
    }
    set added [expr {[llength [$block getInsts]] - $cells_before}]
    legalize

    set changed [changed_nets $pins_before]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round: $added cells added, [llength $changed] nets rerouted"
    global_route -end_incremental

    detailed_route -output_drc $reports/eco_round_${round}_drc.rpt \
        -bottom_routing_layer $tile_route_bottom \
        -top_routing_layer $tile_route_top \
        -verbose 1
    filler_placement $tile_fill_cells
    global_connect
    check_placement -verbose

    extract_and_read
    timing_line "round $round"
    write_db $work/round_$round.odb

    if {[sta::worst_slack -max] >= $tile_setup_margin && [sta::worst_slack -min] >= $tile_hold_margin &&
        [sta::max_slew_violation_count] == 0} {
        break
    }
    if {$round > 1 && $added == 0} {
        break
    }
}

# ============================================================================
# Final database
# ============================================================================

drt::check_drc -output_file $reports/final_drc.rpt

write_db      $out.odb
write_def     $out.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v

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
timing_line "final"
set added 0
foreach inst [$block getInsts] {
    if {![is_fill $inst] && ![dict exists $start_cells [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added to release 1.1, fill aside"
