# ============================================================================
# finish.tcl : block fill, checks, final database and reports
# ============================================================================

source flow/common/scenes.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
read_modes

set final   [file rootname $::env(STAGE_OUT)]
set reports [file dirname [file dirname $::env(STAGE_OUT)]]/reports
file mkdir $reports

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Fill
# ============================================================================
# Decap cells carry M1 of their own beside wires that are already routed,
# so the router's check below must pass on the filled rows.

filler_placement $top_fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $reports/final_drc.rpt

# ============================================================================
# Final database
# ============================================================================

write_db      $final.odb
write_def     $final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final.v

# ============================================================================
# Bump sites
# ============================================================================
# Bump rows repeat at the bump pitch from the middle of the south strip's
# cell rows, as the grid does. Each rail has a bump on every one of its M9
# columns in every row, so VSS bumps stand half a pitch east of VDD bumps.
# A bump is written as one feed point on each M9 strap under its pad where
# the strap crosses an M8 strap of the same net, because the pad joins that
# length of the strap. A bump over the lane band with no M8 strap under its
# pad gets one point on each strap at its centre.

set core     [$block getCoreArea]
set core_y   [expr {double([$core yMin]) / $micron}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set tile_box [$inst getBBox]
        break
    }
}
set strip_top  [expr {double([$tile_box yMin]) / $micron - [lindex $top_tile_halo 1] - $top_pin_band}]
set bump_first [expr {($core_y + $strip_top) / 2}]
set bump_last  [expr {double([$tile_box yMax]) / $micron}]

set sites [open $final.bumps.toml w]
puts $sites "\[power\]"
foreach net {VDD VSS} {
    set columns {}
    set rows    {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend columns [expr {double([$box xCenter]) / $micron}]
            } elseif {$layer eq "M8"} {
                lappend rows [expr {double([$box yCenter]) / $micron}]
            }
        }
    }
    set rows   [lsort -real -unique $rows]
    set points {}
    foreach x [lsort -real -unique $columns] {
        for {set bump $bump_first} {$bump <= $bump_last} {set bump [expr {$bump + $top_bump_pitch}]} {
            set under {}
            foreach y $rows {
                if {abs($y - $bump) <= $top_bump_pad / 2} {
                    lappend under $y
                }
            }
            if {![llength $under]} {
                set under [list $bump]
            }
            foreach y $under {
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $sites "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "finish: [llength $points] feed points on $net"
}
close $sites

# ============================================================================
# Timing on extracted wires
# ============================================================================
# Every scene reads the same extraction, since the kit has one set of rules.

# The constraints are read again on the extracted wires, so that the port
# budgets count from the routed tree, and the parasitics once more after
# them for the loads that they set.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef  $final.spef
read_modes
read_spef  $final.spef

# Arrival at each tile's clk pin in one scene, early and late
proc tile_arrivals {scene} {
    set lines {}
    foreach inst [$::block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $scene -digits 1 [get_pins "[$inst getName]/clk"]}
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend lines [format "%-22s %-10s %8.1f %8.1f" [$inst getName] $scene $early $late]
        }
    }
    return [join $lines \n]
}

# Spread of the block's own registers about their mean arrival
proc register_arrivals {} {
    set lines {}
    dict for {scene pins} [::clock_arrival::sinks clk] {
        set times [dict values $pins]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-10s %5d registers %8.1f %8.1f mean %8.1f" $scene [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    }
    return [join $lines \n]
}

set report $reports/final.txt
report_design_area > $report
foreach scene {slow fast shift_slow shift_fast} {
    set channel [open $report a]
    puts $channel "\nScene $scene"
    puts $channel [tile_arrivals $scene]
    close $channel
    report_clock_latency -scenes $scene -include_internal_latency -digits 1      >> $report
    report_checks -scene $scene -path_delay max -group_path_count 5 -format end >> $report
    report_checks -scene $scene -path_delay min -group_path_count 5 -format end >> $report
}
set channel [open $report a]
puts $channel "\nRegister arrivals, midway between early and late\n[register_arrivals]\n"
close $channel
source flow/common/summary.tcl
