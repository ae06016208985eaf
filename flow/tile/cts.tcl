# ============================================================================
# cts.tcl : tile clock trunk, gate copies and timing repair
# ============================================================================

source flow/common/scenes.tcl
source flow/tile/settings.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl

# The kit's hold buffers give more delay for their area than plain buffers,
# so the hold repairs may use them.
unset_dont_use $tile_hold_cells
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_wire_rc -clock -layer $tile_trunk_layer

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# ============================================================================
# Helpers
# ============================================================================

# New clock cell centred on a point
proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}[snapped $master $x $y]
    $inst setPlacementStatus PLACED
    lappend ::tree $inst
    return $inst
}

# Clusters of sinks for leaf cells. Registers of the lane band form smaller
# clusters of their own, so that their leaves are light and fast.
proc leaf_clusters {sinks reach} {
    set band  {}
    set other {}
    foreach iterm $sinks {
        if {[[$iterm getInst] getGroup] ne "NULL"} {
            lappend band $iterm
        } else {
            lappend other $iterm
        }
    }
    set groups {}
    if {[llength $band]} {
        lappend groups {*}[split_sinks $band $::tile_clock_band_sinks $reach]
    }
    if {[llength $other]} {
        lappend groups {*}[split_sinks $other $::tile_clock_leaf_sinks $reach]
    }
    return $groups
}

# Whether a leaf cell clocks registers of the lane band
proc in_band {leaf} {
    set output [$leaf findITerm [expr {[$leaf findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
    foreach iterm [clock_sinks [$output getNet]] {
        if {[[$iterm getInst] getGroup] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Gate copies
# ============================================================================
# Every stage clock gate feeds registers along much of the tile's height.
# Each gate is copied so that every copy drives one compact cluster of at
# most tile_clock_leaf_sinks registers, with no buffer behind it. All copies
# share the enable, so they gate exactly as the original does.

set gate_master [$db findMaster $tile_clock_gate_cell]
set leaf_master [$db findMaster $tile_clock_leaf_cell]
set clock_net   [[$block findBTerm clk] getNet]
set reach       [expr {round($tile_clock_leaf_reach * $micron)}]
set leaves      {}
set tree        {}

set gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}

foreach gate $gates {
    set output [$gate findITerm GCLK]
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
                    [leaf_clusters [clock_sinks [$output getNet]] $reach]]
    $gate swapMaster $gate_master

    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        if {$index == 0} {
            $gate setLocation {*}[snapped $gate_master $x $y]
            lappend tree $gate
            lappend leaves $gate
        } else {
            set copy [place_cell $gate_master "[$gate getName]_copy$index" $x $y]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            drive_sinks [$copy findITerm GCLK] "[$copy getName]_gclk" $group
            lappend leaves $copy
        }
        incr index
    }
}

# Registers on the free-running clock get leaf buffers in the same clusters
set free {}
foreach iterm [clock_sinks $clock_net] {
    if {[[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend free $iterm
    }
}
set index 0
foreach group [leaf_clusters $free $reach] {
    lassign [centroid $group] x y
    set leaf [place_cell $leaf_master "clock_leaf_$index" $x $y]
    [$leaf findITerm A] connect $clock_net
    drive_sinks [$leaf findITerm Y] "clock_free_$index" $group
    lappend leaves $leaf
    incr index
}
puts "cts: [llength $gates] gates in [expr {[llength $leaves] - $index}] copies, $index leaf buffers"

# ============================================================================
# Trunk and branches
# ============================================================================
# Two roots stand side by side under the clk pin, and each drives a feed
# down the middle of the tile. The far root feeds the spines of the two
# outer south trunks and of the lane band, and the near root those of the
# trunks listed in tile_clock_near_trunks, so that the long feed to the
# south carries three spine inputs and no others. Each spine drives one
# trunk, which serves the steps of the height given in tile_clock_trunks,
# and taps its feed at the height given there. The south half has four
# trunks of two steps each, because one spine for 12 branches and their
# trunk was the slowest stage of the tree. The leaves are grouped by 16
# equal steps of the height, and each group gets branch buffers on its
# trunk within its step. All of it runs on M4 and M5 at the least width,
# since sign-off extracts a wider wire with the resistance of the least
# width.

set root_master   [$db findMaster $tile_clock_root_cell]
set spine_master  [$db findMaster $tile_clock_spine_cell]
set branch_master [$db findMaster $tile_clock_branch_cell]
set pin_box       [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

set root [place_cell $root_master clock_root $centre [expr {[$pin_box yMin] - [$root_master getHeight]}]]
[$root findITerm A] connect $clock_net
set feed [drive_sinks [$root findITerm Y] clock_feed {}]

set near_master [$db findMaster $tile_clock_near_root_cell]
set near_root   [place_cell $near_master clock_root_near $centre [expr {[$pin_box yMin] - [$near_master getHeight]}]]
[$near_root findITerm A] connect $clock_net
set near_feed [drive_sinks [$near_root findITerm Y] clock_feed_near {}]

set trunks   [dict create]
set trunk_of [dict create]
foreach {part first height} [concat $tile_clock_trunks lane $tile_clock_branches $tile_clock_lane_spine] {
    set y     [expr {round([$die yMin] + $height * [$die dy])}]
    set spine [place_cell $spine_master clock_spine_$part $centre $y]
    [$spine findITerm A] connect [expr {$part in $tile_clock_near_trunks ? $near_feed : $feed}]
    dict set trunks $part [drive_sinks [$spine findITerm Y] clock_trunk_$part {}]
    for {set k $first} {$k < $tile_clock_branches} {incr k} {
        dict set trunk_of $k $part
    }
}

set step       [expr {double([$die dy]) / $tile_clock_branches}]
set loads      [dict create]
set lane_loads {}
foreach leaf $leaves {
    set input [$leaf findITerm [expr {[$leaf findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {[in_band $leaf]} {
        lappend lane_loads $input
        continue
    }
    set y [[$leaf getBBox] yCenter]
    set k [expr {min($tile_clock_branches - 1, int(($y - [$die yMin]) / $step))}]
    dict lappend loads $k $input
}

set fast_gate [$db findMaster $tile_clock_fast_gate_cell]
set fast      0
dict for {k inputs} $loads {
    if {[dict get $trunk_of $k] ni $tile_clock_fast_trunks} {
        continue
    }
    foreach input $inputs {
        if {[[$input getInst] findITerm GCLK] ne "NULL"} {
            [$input getInst] swapMaster $fast_gate
            incr fast
        }
    }
}
puts "cts: $fast gate copies under the far trunks in [$fast_gate getName]"

# Branch buffers on a trunk between two heights, each for at most limit
# leaves. They share the span evenly, because a cluster of SLVT branches at
# one point of the trunk set the tile's worst supply drop.
proc add_branches {trunk low high sinks limit} {
    set groups [split_sinks $sinks $limit [[[ord::get_db_block] getDieArea] dx]]
    set pitch  [expr {double($high - $low) / [llength $groups]}]
    set index  0
    foreach group $groups {
        set y      [expr {round($low + ($index + 0.5) * $pitch)}]
        set branch [place_cell $::branch_master clock_branch_$::count $::centre $y]
        [$branch findITerm A] connect $trunk
        drive_sinks [$branch findITerm Y] clock_band_$::count $group
        incr ::count
        incr index
    }
}

set count 0
foreach k [lsort -integer [dict keys $loads]] {
    set trunk [dict get $trunks [dict get $trunk_of $k]]
    set low   [expr {[$die yMin] + $k * $step}]
    add_branches $trunk $low [expr {$low + $step}] [dict get $loads $k] $tile_clock_branch_loads
}

# The lane band's leaves hang on a trunk of their own, on branches with
# fewer loads, so that the lane registers are clocked near the mean
set lane_box   [lindex [[$block findRegion lane_band] getBoundaries] 0]
set lane_first [llength $tree]
add_branches [dict get $trunks lane] [$lane_box yMin] [$lane_box yMax] $lane_loads $tile_clock_band_loads

# The band's leaves and branches join the band, since legalization keeps
# every other cell out of it and would pile them up along its upper edge,
# where they set the worst supply drop of run T06-tile-d
set lane_group [$block findGroup lane_band]
foreach inst [concat [lrange $tree $lane_first end] [lmap leaf $leaves {expr {[in_band $leaf] ? $leaf : [continue]}}]] {
    $lane_group addInst $inst
}
puts "cts: $count branch buffers on the trunk, [llength $lane_loads] lane band leaves"

# ============================================================================
# Trunk spacing
# ============================================================================
# The feed, the trunks and the branch nets keep their least width but get
# wider spacing, because M4 and M5 at their least spacing take most of
# their capacitance from the wires beside them. A wider wire would not
# help, since sign-off extracts every width at the resistance of the least.

create_ndr -name clock_trunk -spacing $tile_clock_trunk_spacing -width {M4:M5 *1}
set spaced [concat $feed $near_feed [dict values $trunks]]
foreach net [$block getNets] {
    if {[string match clock_band_* [$net getName]]} {
        lappend spaced $net
    }
}
foreach net $spaced {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $spaced] clock nets with wider spacing"

# ============================================================================
# Scan chains
# ============================================================================

order_chains_by_leaf $tile_chains

# ============================================================================
# Legalize and keep
# ============================================================================
# The repairs to come must leave the hand-built tree as it stands.

global_connect
detailed_placement
check_placement -verbose

foreach inst $tree {
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[$output getNet] getName]]
}
puts "cts: [llength $tree] clock cells kept"

# ============================================================================
# Constraints after the tree
# ============================================================================
# The port budgets now count from the mean arrival at the registers. The
# constraints pick the register nearest the mean from the arrivals that they
# find, so they are read once the tree's wires are estimated, and the wires
# are estimated again for the loads that they set.

set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
estimate_parasitics -placement

foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
}

# ============================================================================
# Repair
# ============================================================================
# Setup is repaired at the slow corner and hold at the fast one, in both
# modes. Hold keeps a margin, because flat timing at the top reads hold
# some picoseconds worse than the tile alone.

repair_design_all_nets $tile_slew_margin

repair_timing -setup -setup_margin $tile_setup_margin
repair_timing -hold -hold_margin $tile_hold_margin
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
report_tns -min -digits 1

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(STAGE_OUT)].v
