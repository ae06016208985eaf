# ============================================================================
# lanes.tcl : planned repeater chains of the lane nets
# ============================================================================

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/lane_nets.tcl
source flow/top/row.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc dbu {value} {
    return [expr {round($value * $::micron)}]
}

# A first placement of the block's cells only shows where the logic behind
# the tiles' outputs lies. The placement stage places them again around the
# chains.
global_placement -density $top_density

# ============================================================================
# Tile row
# ============================================================================
# Repeaters stand in the columns between the tiles and in the margins at the
# ends of the row, each column given by its middle.

set tiles [row_tiles]
set foot  [[[lindex $tiles 0] getBBox] yMin]
set die   [$block getDieArea]

set edges [list [$die xMin]]
foreach inst $tiles {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$die xMax]
set columns {}
foreach {west east} $edges {
    lappend columns [expr {($west + $east) / 2}]
}

# Highest cell row of the strip, below the pin band
set row_h     [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_top [expr {$foot - [dbu [lindex $top_tile_halo 1]] - [dbu $top_pin_band] - $row_h}]

# ============================================================================
# Lane nets
# ============================================================================
# A chain starts in the strip, beside the block's driver or just below the
# tile's output pin, whose view allows only 23 fF of load. It ends at the
# tile's input pin or the middle of the block pins that the tile drives.
# Nets shorter than the least span are left to the repairs.

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Synthesis puts an inverter or buffer between some registers and their
# tile pins. The chain is planned from the register that such cells lead
# back to, or forward to, since the first placement may put them anywhere
# along the net.
proc single_input {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc other_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
            return $iterm
        }
    }
    return ""
}

proc register_behind {driver} {
    set inst [$driver getInst]
    for {set depth 0} {$depth < 4 && [single_input $inst]} {incr depth} {
        set net [[other_pin $inst 0] getNet]
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set inst $next
    }
    return $inst
}

proc register_ahead {sinks} {
    if {[llength $sinks] != 1} {
        return ""
    }
    set inst [[lindex $sinks 0] getInst]
    for {set depth 0} {$depth < 4 && [single_input $inst]} {incr depth} {
        set loads {}
        foreach iterm [[[other_pin $inst 1] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
    }
    return $inst
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set lanes   [lane_nets]
set plans   {}
set short   0
set orphans 0
foreach entry $lanes {
    lassign $entry net pin others
    if {[$pin isInputSignal]} {
        set driver ""
        foreach iterm $others {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            incr orphans
            continue
        }
        set sinks [list $pin]
        lassign [place_of [register_behind $driver]] xs ys
        lassign [centre_of $sinks] xt yt
    } else {
        set sinks $others
        lassign [centre_of [list $pin]] xs ys
        lassign [centre_of $sinks] xt yt
        set ahead [register_ahead $sinks]
        if {$ahead ne ""} {
            lassign [place_of $ahead] xt yt
        }
        set ys $strip_top
    }
    set span [expr {abs($xt - $xs)}]
    if {$span < [dbu $top_lane_least]} {
        incr short
        continue
    }
    lappend plans [dict create net $net sinks $sinks xs $xs ys $ys xt $xt yt $yt span $span]
}
puts "lanes: [llength $lanes] lane nets, [llength $plans] planned, $short short, $orphans without a driver"

# ============================================================================
# Tracks
# ============================================================================
# Longest first, each net takes the lowest track whose stretch of the row is
# still free, so the longest nets climb least from the strip. The tracks
# then share the band evenly.

set plans  [lsort -integer -decreasing -command {apply {{a b} {
    expr {[dict get $a span] - [dict get $b span]}
}}} $plans]
set tracks {}
set index  0
foreach plan $plans {
    set from [expr {min([dict get $plan xs], [dict get $plan xt])}]
    set to   [expr {max([dict get $plan xs], [dict get $plan xt])}]
    set track 0
    foreach taken $tracks {
        set free 1
        foreach stretch $taken {
            if {$from < [lindex $stretch 1] && $to > [lindex $stretch 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            break
        }
        incr track
    }
    if {$track == [llength $tracks]} {
        lappend tracks {}
    }
    lset tracks $track end+1 [list $from $to]
    lset plans $index [dict replace $plan track $track]
    incr index
}

# Power rows across the band, as heights above the foot in database units:
# the grid's M6 straps and the M6 pads of its via stacks, with a track's
# pitch either side
set m6      [[$db getTech] findLayer M6]
set rows    {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set on_m6 [expr {$m6 in [list [$via getBottomLayer] [$via getTopLayer]]}]
            } else {
                set on_m6 [expr {[$box getTechLayer] eq $m6}]
            }
            if {$on_m6} {
                dict set rows [list [expr {[$box yMin] - $foot - [$m6 getPitch]}] \
                                    [expr {[$box yMax] - $foot + [$m6 getPitch]}]] 1
            }
        }
    }
}

# Stretches of the band between the power rows
set stretches {}
set from 0
foreach row [lsort -integer -index 0 [dict keys $rows]] {
    lassign $row low high
    if {$high <= $from || $low >= [dbu $top_lane_band]} {
        continue
    }
    if {$low > $from} {
        lappend stretches [list $from $low]
    }
    set from [expr {max($from, $high)}]
}
if {$from < [dbu $top_lane_band]} {
    lappend stretches [list $from [dbu $top_lane_band]]
}
set usable 0
foreach stretch $stretches {
    incr usable [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
}
puts [format "lanes: %.2f um of the %.2f um band between %d power rows" [expr {$usable / double($micron)}] \
    $top_lane_band [expr {[llength $stretches] - 1}]]

# Height of a track's middle above the tile row's foot
proc track_height {track} {
    set offset [expr {($track + 0.5) * $::pitch}]
    foreach stretch $::stretches {
        lassign $stretch low high
        if {$offset < $high - $low} {
            return [expr {round($low + $offset)}]
        }
        set offset [expr {$offset - ($high - $low)}]
    }
    error "lanes: track $track beyond the band"
}

set pitch [expr {double($usable) / [llength $tracks]}]
puts [format "lanes: %d tracks, %.4f um apart, %.0f%% of the M6 tracks in the band" \
    [llength $tracks] [expr {$pitch / $micron}] [expr {100.0 * [$m6 getPitch] / $pitch}]]

# ============================================================================
# Repeater chains
# ============================================================================
# Walking along the track from the strip, a repeater goes into each column
# past which the wire since the last driver would grow beyond the planned
# spacing. The climb from the strip and the drop to the sink count too.

proc chain_columns {plan y} {
    dict with plan {}
    set crossed {}
    foreach column $::columns {
        if {($column - $xs) * ($column - $xt) < 0} {
            lappend crossed $column
        }
    }
    if {$xt < $xs} {
        set crossed [lreverse $crossed]
    }
    set limit  [dbu $::top_lane_spacing]
    set run    [expr {abs($y - $ys)}]
    set at     $xs
    set chosen {}
    foreach column $crossed next [lrange $crossed 1 end] {
        set run   [expr {$run + abs($column - $at)}]
        set at    $column
        set ahead [expr {$next eq "" ? abs($xt - $column) + abs($y - $yt) : abs($next - $column)}]
        if {$run + $ahead > $limit} {
            lappend chosen $column
            set run 0
        }
    }
    return $chosen
}

# New repeater centred on a point, left for the detailed placer to legalize
proc add_repeater {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Stage lengths in um, from the strip along the track to the sink
proc stage_lengths {plan y stops} {
    dict with plan {}
    set points [list [list $xs $ys]]
    foreach column $stops {
        lappend points [list $column $y]
    }
    lappend points [list $xt $yt]
    set lengths {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lappend lengths [expr {(abs([lindex $to 0] - [lindex $from 0]) +
                                abs([lindex $to 1] - [lindex $from 1])) / double($::micron)}]
    }
    return $lengths
}

# Delay at SS of a chain of one repeater type, in ps (Maracaibo-TA
# Specification, Section 5.4)
proc chain_delay {model lengths} {
    lassign $model drive input intrinsic
    lassign $::top_lane_wire r c
    set total 0.0
    foreach length $lengths {
        set total [expr {$total + $intrinsic + $drive * ($c * $length + $input) +
                         0.38 * $r * $c * $length * $length + 0.69 * $r * $length * $input}]
    }
    return $total
}

# Every chain takes the cheapest repeater that keeps it within the delay of
# the longest chain in the fastest repeater, less a margin. SLVT stops at a
# count that keeps the top's share well under its limit.
set fastest [lindex $top_lane_cells end-1]
set budget  0.0
set index   0
foreach plan $plans {
    set y       [expr {$foot + [track_height [dict get $plan track]] - $row_h / 2}]
    set stops   [chain_columns $plan $y]
    set lengths [stage_lengths $plan $y $stops]
    set budget  [expr {max($budget, [chain_delay [dict get $top_lane_cells $fastest] $lengths])}]
    lset plans $index [dict replace $plan y $y stops $stops lengths $lengths]
    incr index
}
set budget [expr {$budget - $top_lane_budget_margin}]
puts [format "lanes: chain budget %.1f ps" $budget]

set planned   {}
set open_ends {}
set chain     0
set repeaters 0
set fast      0
set by_cell   [dict create]
foreach plan $plans {
    dict with plan {}
    set choice $fastest
    foreach {cell model} $top_lane_cells {
        if {[string match *_SL $cell] && $fast + [llength $stops] + 1 > $top_lane_fast_cells} {
            continue
        }
        set choice $cell
        if {[chain_delay $model $lengths] <= $budget} {
            break
        }
    }
    set master [$db findMaster $choice]
    dict incr by_cell $choice [expr {[llength $stops] + 1}]

    set points [list [list $xs $ys]]
    foreach column $stops {
        lappend points [list $column $y]
    }

    # The sinks move to the end of the chain
    foreach iterm $sinks {
        $iterm disconnect
    }
    set feed $net
    set stage 0
    foreach point $points {
        set name lane_${chain}_$stage
        set cell [add_repeater $master $name {*}$point]
        dict set planned $name $point
        [$cell findITerm A] connect $feed

        # A net named as its driver breaks netlist readers, which take the
        # two for one identifier
        set feed [odb::dbNet_create $block ${name}_y]
        [$cell findITerm Y] connect $feed
        incr stage
    }
    foreach iterm $sinks {
        $iterm connect $feed
    }
    if {![$pin isInputSignal]} {
        dict set open_ends $name 1
    }

    incr repeaters $stage
    if {[string match *_SL $choice]} {
        incr fast $stage
    }
    incr chain
}
puts "lanes: $chain chains, $repeaters repeaters, $fast of them SLVT"
dict for {cell count} $by_cell {
    puts "lanes: $count repeaters $cell"
}

# ============================================================================
# Legal places
# ============================================================================
# The chains are fixed once legal, and the repairs must keep them. The last
# net of a chain from a tile output stays open to the repairs, because with
# the tile's register beside its pin only a hold buffer at the block's
# register can pad that path at FF.

# The strip repeaters crowd the rows below the pin band. Each is padded to
# the given footprint in sites, so that the smaller repeaters spread over as
# many rows as a chain of BUFx12f does, and the rails there carry no more
# current. Packed into two rows, they set the worst drop of VDD.
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
    if {[string match lane_*_0 [$inst getName]]} {
        set sites [expr {[[$inst getMaster] getWidth] / [$site getWidth]}]
        set pad   [expr {max(0, $top_lane_strip_sites - $sites)}]
        if {$pad > 0} {
            set_placement_padding -instances [get_cells [$inst getName]] \
                -left [expr {$pad / 2}] -right [expr {$pad - $pad / 2}]
        }
    }
}

global_connect
detailed_placement
check_placement -verbose
set_placement_padding -global -left 0 -right 0

# Moves by the legalizer, strip repeaters and gap repeaters apart
set moved {strip {} gap {}}
foreach inst [$block getInsts] {
    if {[string match lane_* [$inst getName]]} {
        lassign [dict get $planned [$inst getName]] x y
        set box  [$inst getBBox]
        set kind [expr {[string match *_0 [$inst getName]] ? "strip" : "gap"}]
        dict lappend moved $kind [expr {abs([$box xCenter] - $x) + abs([$box yMin] - $y)}]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        if {![dict exists $open_ends [$inst getName]]} {
            [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
    }
}
dict for {kind moves} $moved {
    set moves [lsort -integer $moves]
    puts [format "lanes: %s repeaters moved %.2f um at the median, %.2f um at most" $kind \
        [expr {[lindex $moves [expr {[llength $moves] / 2}]] / double($micron)}] \
        [expr {[lindex $moves end] / double($micron)}]]
}

# ============================================================================
# Results
# ============================================================================

write_db $::env(STAGE_OUT)
