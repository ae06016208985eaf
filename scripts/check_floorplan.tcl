# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Reads LEVEL (ta_tile or maracaibo_ta), DEF, TECH_LEF, CELL_LEFS and, at the
# top, MACRO_LEFS. Every failed rule is printed as FAIL and the script exits
# non-zero, as it does when a rule finds nothing to judge.

set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_w  [expr {double([$die dx]) / $micron}]
set die_h  [expr {double([$die dy]) / $micron}]
set failed 0
set judged 0

proc rule {name ok detail} {
    incr ::judged
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr ::failed
    }
}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

# Layer number of a routing layer name such as M5
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        return 99
    }
    return $number
}

# Edge a pin shape touches: south, north, west or east
proc pin_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die $::die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc pin_layer {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [[$box getTechLayer] getName]
}

proc pin_span {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [$box yMin] [$box yMax]]
}

proc port_base {name} {
    regsub {\[\d+\]$} $name {} base
    return $base
}

# ============================================================================
# Pin sides and layers
# ============================================================================

if {$level eq "ta_tile"} {
    set sides {
        clk north rst_n north scan_en north
        scan_in west cfg_in_valid west cfg_in_slot west cfg_in_word west cfg_in_data west
        scan_out east cfg_out_valid east cfg_out_slot east cfg_out_word east cfg_out_data east
        pix_valid south pix_slot south pix_data south pix_credit south slot_busy south
        req_valid south req_data south req_accept south
    }
    set top_pin_layer 5
} else {
    set sides {
        clk north rst_n north scan_en north scan_in north scan_out north
        issue_valid south issue_ready south issue_kind south issue_slot south issue_data south
        req_valid south req_ready south req_data south
    }
    set top_pin_layer 7
}

set wrong_side {}
set high_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    set base [port_base $name]
    if {![dict exists $sides $base]} {
        lappend wrong_side "$name (no planned side)"
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne [dict get $sides $base]} {
        lappend wrong_side "$name on $edge"
    }
    if {[layer_number [pin_layer $bterm]] > $top_pin_layer} {
        lappend high_layer "$name on [pin_layer $bterm]"
    }
}
set signal_pins [expr {[llength [$block getBTerms]] - [llength $unplaced]}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr signal_pins -1
    }
}
set planned_pins [expr {$level eq "ta_tile" ? 0 : 3567}]
rule pins_placed [expr {$signal_pins > 0 && ![llength $unplaced] && (!$planned_pins || $signal_pins == $planned_pins)}] \
    "$signal_pins placed[expr {$planned_pins ? " of $planned_pins planned" : ""}], [llength $unplaced] without a shape [lrange $unplaced 0 4]"
rule pin_sides [expr {$signal_pins > 0 && ![llength $wrong_side]}] \
    "$signal_pins judged, [llength $wrong_side] off their side [lrange $wrong_side 0 4]"
rule pin_layers [expr {$signal_pins > 0 && ![llength $high_layer]}] \
    "$signal_pins judged, [llength $high_layer] above M$top_pin_layer [lrange $high_layer 0 4]"

# ============================================================================
# Block pin order and places
# ============================================================================
# South edge from the west end: bit b of lane l of issue_data at 16b + l,
# the handshakes, then req_data the same way. Neighbours alternate between
# M5 and M7, each on its own tracks, so they stand 0.188 or 0.196 um apart
# and pins of one layer 0.384 um. The row is centred on the edge.

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$level eq "maracaibo_ta"} {
    set lanes 16
    set expected {}
    for {set b 0} {$b < 140} {incr b} {
        for {set l 0} {$l < $lanes} {incr l} {
            lappend expected "issue_data\[[expr {140 * $l + $b}]\]"
        }
    }
    lappend expected issue_valid issue_ready issue_kind issue_slot
    for {set q 0} {$q < 4} {incr q} {
        lappend expected "req_valid\[$q\]" "req_ready\[$q\]"
    }
    for {set b 0} {$b < 80} {incr b} {
        for {set l 0} {$l < $lanes} {incr l} {
            lappend expected "req_data\[[expr {80 * $l + $b}]\]"
        }
    }

    set south {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] && [pin_edge $bterm] eq "south"} {
            lappend south [list [pin_x $bterm] $bterm]
        }
    }
    set south [lsort -integer -index 0 $south]

    set misplaced {}
    set index 0
    foreach entry $south name $expected {
        if {$entry eq "" || $name eq "" || [[lindex $entry 1] getName] ne $name} {
            set found [expr {$entry eq "" ? "nothing" : [[lindex $entry 1] getName]}]
            lappend misplaced "$index $found for $name"
        }
        incr index
    }
    rule south_pin_order [expr {[llength $south] == 3532 && ![llength $misplaced]}] \
        "[llength $south] south pins against 3532, [llength $misplaced] out of order [lrange $misplaced 0 2]"

    set bad_pitch {}
    set index 0
    foreach entry $south {
        lassign $entry x bterm
        set layer [lindex {M5 M7} [expr {$index % 2}]]
        if {[pin_layer $bterm] ne $layer} {
            lappend bad_pitch "[$bterm getName] on [pin_layer $bterm]"
        }
        if {$index >= 1} {
            set step [expr {$x - [lindex $south [expr {$index - 1}] 0]}]
            if {round(1000 * [um $step]) ni {188 196}} {
                lappend bad_pitch [format "%s %.3f um from its neighbour" [$bterm getName] [um $step]]
            }
        }
        if {$index >= 2 && round(1000 * [um [expr {$x - [lindex $south [expr {$index - 2}] 0]}]]) != 384} {
            lappend bad_pitch "[$bterm getName] off its layer's 0.384 um pitch"
        }
        incr index
    }
    if {[llength $south]} {
        set span_low  [um [lindex $south 0 0]]
        set span_high [um [lindex $south end 0]]
    } else {
        set span_low  0.0
        set span_high 0.0
    }
    set off_centre [expr {($span_low + $span_high - $die_w) / 2}]
    rule south_pin_pitch [expr {[llength $south] && ![llength $bad_pitch] && abs($off_centre) <= 0.024}] \
        [format "%d pins from %.3f to %.3f um, centre %.3f um off the edge's, %d faults %s" \
            [llength $south] $span_low $span_high $off_centre [llength $bad_pitch] [lrange $bad_pitch 0 2]]

    # North edge: every pin on M7 at its listed x (um), on one y
    set north_places {rst_n 346.576 clk 347.216 scan_en 347.856}
    for {set k 0} {$k < 8} {incr k} {
        dict set north_places "scan_in\[[expr {$k + 8}]\]"  [expr {24.272 + 0.64 * $k}]
        dict set north_places "scan_in\[$k\]"                [expr {345.936 - 0.64 * $k}]
        dict set north_places "scan_out\[$k\]"               [expr {348.496 + 0.64 * $k}]
        dict set north_places "scan_out\[[expr {$k + 8}]\]" [expr {665.744 + 0.64 * $k}]
    }
    set off_place {}
    set north_count 0
    dict for {name x} $north_places {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            lappend off_place "$name missing"
            continue
        }
        incr north_count
        set dx [expr {[um [pin_x $bterm]] - $x}]
        set dy [expr {[um [pin_y $bterm]] - 261.804}]
        if {abs($dx) > 0.0005 || abs($dy) > 0.0005 || [pin_layer $bterm] ne "M7"} {
            lappend off_place [format "%s at %.3f, %.3f on %s" $name [um [pin_x $bterm]] [um [pin_y $bterm]] [pin_layer $bterm]]
        }
    }
    rule north_pin_places [expr {$north_count == 35 && ![llength $off_place]}] \
        "$north_count of 35 north pins found, [llength $off_place] off their place [lrange $off_place 0 2]"
}

# ============================================================================
# Tile outline, utilization and west-east match
# ============================================================================

if {$level eq "ta_tile"} {
    set aspect [expr {$die_h / $die_w}]
    rule aspect [expr {abs($aspect - 7.0) <= 0.7}] [format "%.2f (7 +- 0.7), %.3f x %.3f um" $aspect $die_w $die_h]

    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || [string match "TAPCELL*" [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
    rule utilization [expr {$utilization >= 50.0 && $utilization <= 66.0}] \
        [format "%.1f%% of the core (58%% planned at the floorplan, 66%% at most after repair)" $utilization]

    # Every chain pin on the west edge has its partner on the east edge, with
    # the same span and layer, and the east edge holds no other chain pin.
    set west {}
    set east {}
    set chain_inputs 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^(cfg|scan)_in} [$bterm getName]]} {
            incr chain_inputs
        }
        if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
            continue
        }
        switch [pin_edge $bterm] {
            west { lappend west $bterm }
            east { dict set east [$bterm getName] $bterm }
        }
    }
    set mismatched {}
    foreach bterm $west {
        set name [$bterm getName]
        if {![regsub {^(cfg|scan)_in} $name {\1_out} partner] || ![dict exists $east $partner]} {
            lappend mismatched "$name without an east partner"
            continue
        }
        set other [dict get $east $partner]
        dict unset east $partner
        lassign [pin_span $bterm] low high
        lassign [pin_span $other] other_low other_high
        if {$low != $other_low || $high != $other_high || [pin_layer $bterm] ne [pin_layer $other]} {
            lappend mismatched [format "%s %s %.3f-%.3f against %s %s %.3f-%.3f" \
                $name [pin_layer $bterm] [um $low] [um $high] $partner [pin_layer $other] [um $other_low] [um $other_high]]
        }
    }
    dict for {name bterm} $east {
        lappend mismatched "$name without a west partner"
    }
    rule west_east_match [expr {[llength $west] == $chain_inputs && $chain_inputs && ![llength $mismatched]}] \
        "[llength $west] west pins of $chain_inputs chain inputs, [llength $mismatched] unmatched [lrange $mismatched 0 2]"
}

# ============================================================================
# Block outline, tile row and keep-outs
# ============================================================================

if {$level eq "maracaibo_ta"} {
    set aspect [expr {$die_w / $die_h}]
    set die_area [expr {$die_w * $die_h}]
    rule aspect [expr {abs($aspect - 2.7) <= 0.27 && $die_area <= 184000.0}] \
        [format "%.2f (2.7 +- 0.27), %.3f x %.3f um, %.0f um2 (184,000 at most)" $aspect $die_w $die_h $die_area]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ta_tile"} {
            lappend tiles [list [um [lindex [$inst getLocation] 0]] $inst]
        }
    }
    set tiles [lsort -real -index 0 $tiles]
    rule tile_count [expr {[llength $tiles] == 16}] "[llength $tiles] tiles"

    set bad_orient {}
    set bad_gap {}
    set previous ""
    set position 0
    foreach entry $tiles {
        set inst [lindex $entry 1]
        if {[string map {\\ {}} [$inst getName]] ne "gen_tile\[$position\].u_tile"} {
            lappend bad_orient "[$inst getName] in place $position from the west"
        }
        incr position
        if {[$inst getOrient] ne "R0"} {
            lappend bad_orient "[$inst getName] [$inst getOrient]"
        }
        if {![string match "*FIRM*" [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend bad_orient "[$inst getName] [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            if {$gap < 0.0 || $gap > 10.0} {
                lappend bad_gap [format "%s %.3f um" [$inst getName] $gap]
            }
            if {[$box yMin] != [$previous yMin]} {
                lappend bad_gap "[$inst getName] off the row"
            }
        }
        set previous $box
    }
    rule tile_orientation [expr {[llength $tiles] && ![llength $bad_orient]}] "[llength $bad_orient] not R0, fixed and in lane order [lrange $bad_orient 0 2]"
    rule tile_gaps [expr {[llength $tiles] && ![llength $bad_gap]}] "[llength $bad_gap] gaps outside 0 to 10 um [lrange $bad_gap 0 2]"

    set covered 0
    foreach entry $tiles {
        set box [[lindex $entry 1] getBBox]
        foreach blockage [$block getBlockages] {
            set keep [$blockage getBBox]
            if {![$blockage isSoft] && [$keep xMin] <= [$box xMin] && [$keep xMax] >= [$box xMax] &&
                [$keep yMin] <= [$box yMin] && [$keep yMax] >= [$box yMax]} {
                incr covered
                break
            }
        }
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        foreach entry $tiles {
            set box [[lindex $entry 1] getBBox]
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
                [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                incr inside
                break
            }
        }
    }
    rule tile_keepouts [expr {$covered == 16 && $inside == 0}] "$covered of 16 tiles under a hard blockage, $inside cells over a tile"
}

# ============================================================================
# Routing layers
# ============================================================================

# At the block, top wires on the tile layers may enter a tile only as far as
# its pins reach, 0.192 um from the outline, so each tile's outline less 1 um
# on every side is kept clear.

set limit [expr {$level eq "ta_tile" ? 5 : 7}]
set high_wires {}
set routed 0
set tile_wires {}
set inner {}
if {$level eq "maracaibo_ta"} {
    set inset [expr {round(1.0 * $micron)}]
    foreach entry $tiles {
        set box [[lindex $entry 1] getBBox]
        lappend inner [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set high 0
    set over 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set number [layer_number [[$shape getTechLayer] getName]]
        if {$number > $limit} {
            set high 1
        }
        if {$number <= 5 && !$over} {
            foreach area $inner {
                lassign $area x0 y0 x1 y1
                if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set over 1
                    break
                }
            }
        }
    }
    if {$high} {
        lappend high_wires [$net getName]
    }
    if {$over} {
        lappend tile_wires [$net getName]
    }
}
set settings [expr {$level eq "ta_tile" ? "flow/tile/settings.tcl" : "flow/top/settings.tcl"}]
set channel [open $settings]
set text [read $channel]
close $channel
set layers {}
regexp {signal_layers\s+M\d+-M(\d+)} $text -> layers
# The placed tile has no wires yet, so there only the flow's setting is judged
set wires_needed [expr {$level eq "maracaibo_ta"}]
rule routing_layers [expr {$layers ne "" && $layers <= $limit && ![llength $high_wires] && ($routed || !$wires_needed)}] \
    "flow top layer M$layers, $routed routed signal nets, [llength $high_wires] above M$limit [lrange $high_wires 0 2]"
if {$level eq "maracaibo_ta"} {
    rule tile_route_keepouts [expr {$routed && [llength $inner] == 16 && ![llength $tile_wires]}] \
        "$routed routed signal nets, [llength $tile_wires] with M1 to M5 wires inside a tile [lrange $tile_wires 0 2]"
}

# ============================================================================
# Scan chains
# ============================================================================
# A chain runs from scan_in[k] through SI and QN of each scan flop to
# scan_out[k]. Plain flops left behind, and flops on no chain, both fail.

set chains 8
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match "DFF*" $master]} {
        lappend plain_flops [$inst getName]
    }
}
rule all_scan_flops [expr {[dict size $scan_flops] && ![llength $plain_flops]}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops"

# Nets that a net reaches through repair buffers and inverters, and through
# the gate that holds a scan output low outside shift
proc reached_nets {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![string match scan_out_gate_* [$inst getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Scan flop whose SI the net reaches
proc next_scan_input {net} {
    foreach reached [reached_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

# Whether the net reaches the port
proc reaches_port {net name} {
    foreach reached [reached_nets $net] {
        foreach bterm [$reached getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
    }
    return 0
}

# Tile whose scan input pin the net reaches, with the pin's bit
proc next_tile {net} {
    foreach reached [reached_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                return [list [$iterm getInst] $bit]
            }
        }
    }
    return ""
}


set chain_report {}
set row_report {}
set chain_faults {}
set longest 0

# Tile row chains at the top: tile 0 to tile 15, west to east
if {$level eq "maracaibo_ta"} {
    set order [lmap entry $tiles { [lindex $entry 1] getName }]
    for {set k 8} {$k < 16} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set visited {}
        while {$net ne "NULL"} {
            if {[reaches_port $net "scan_out\[$k\]"]} {
                break
            }
            set hop [next_tile $net]
            if {$hop eq ""} {
                lappend chain_faults "row chain $k stops after [llength $visited] tiles"
                break
            }
            lassign $hop tile bit
            if {$bit != $k - 8} {
                lappend chain_faults "row chain $k enters [$tile getName] at bit $bit"
            }
            lappend visited [$tile getName]
            set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
        }
        if {$visited ne $order} {
            lappend chain_faults "row chain $k visits [llength $visited] tiles out of order"
        }
        lappend row_report [llength $visited]
    }
}

for {set k 0} {$k < $chains} {incr k} {
    set source [$block findBTerm "scan_in\[$k\]"]
    if {$source eq "NULL"} {
        lappend chain_faults "scan_in\[$k\] missing"
        continue
    }
    set net [$source getNet]
    set count 0
    set ended 0
    while {$net ne "NULL" && $count <= 100000} {
        if {[reaches_port $net "scan_out\[$k\]"]} {
            set ended 1
            break
        }
        set inst [next_scan_input $net]
        if {$inst eq ""} {
            break
        }
        if {[dict exists $scan_flops [$inst getName]]} {
            dict incr scan_flops [$inst getName]
            incr count
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $k stops after $count flops"
    }
    if {$count == 0} {
        lappend chain_faults "chain $k holds no flop"
    }
    if {$count > 800} {
        lappend chain_faults "chain $k holds $count flops"
    }
    set longest [expr {max($longest, $count)}]
    lappend chain_report $count
}
set orphans 0
set repeated 0
dict for {name seen} $scan_flops {
    if {$seen == 0} { incr orphans }
    if {$seen > 1} { incr repeated }
}
rule scan_chains [expr {![llength $chain_faults] && $orphans == 0 && $repeated == 0}] \
    "lengths $chain_report[expr {[llength $row_report] ? ", row chains through $row_report tiles" : ""}], $orphans flops on no chain, $repeated on several [lrange $chain_faults 0 2]"

# ============================================================================
# Verdict
# ============================================================================

if {$judged == 0} {
    puts "FAIL  nothing judged"
    exit 1
}
puts "check_floorplan $level: [expr {$judged - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
