# ============================================================================
# pins.tcl : tile pins on all four edges
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]

# Pin shapes reach 0.192 um into the die, four M4 tracks
set depth 0.192

# Track offset, pitch and wire width of the pin layers, in um
set tracks {
    M3 {0.009 0.036 0.018}
    M4 {0.012 0.048 0.024}
    M5 {0.012 0.048 0.024}
}

# Nearest track of a layer to a coordinate
proc on_track {layer position} {
    lassign [dict get $::tracks $layer] offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Ports of a bus or scalar, lowest bit first, found by query
proc bus_ports {name} {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set full [$bterm getName]
        set base $full
        set bit  0
        regexp {^(.*)\[(\d+)\]$} $full -> base bit
        if {$base eq $name} {
            lappend keyed [list $bit $full]
        }
    }
    if {![llength $keyed]} {
        error "pins: no port $name"
    }
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Every port must be placed exactly once
set placed {}
proc put_pin {name layer x y size} {
    if {[dict exists $::placed $name]} {
        error "pins: $name placed twice"
    }
    dict set ::placed $name $layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# Power straps on M5, with room for a via stack on each side, are kept free
# of pins on every layer
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend blocked [list [expr {double([$box xMin]) / $micron - 0.15}] \
                                      [expr {double([$box xMax]) / $micron + 0.15}]]
            }
        }
    }
}
set blocked [lsort -real -index 0 $blocked]

proc is_blocked {x} {
    foreach span $::blocked {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Evenly spread positions between low and high outside the blocked spans
proc free_positions {count low high} {
    set segments {}
    set start $low
    foreach span $::blocked {
        lassign $span from to
        if {$from > $start} {
            lappend segments [list $start [expr {min($from, $high)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
        lappend segments [list $start $high]
    }
    set total 0.0
    foreach segment $segments {
        set total [expr {$total + [lindex $segment 1] - [lindex $segment 0]}]
    }
    set step [expr {$total / ($count - 1)}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {min($i * $step, $total)}]
        foreach segment $segments {
            lassign $segment from to
            if {$along <= $to - $from + 1e-6} {
                lappend positions [expr {$from + $along}]
                break
            }
            set along [expr {$along - ($to - $from)}]
        }
    }
    return $positions
}

# ============================================================================
# South edge: lane ports
# ============================================================================
# Order follows the block's south edge: beat, credit and busy, handshake,
# request. Neighbouring pins alternate between M3 and M5.

set south {}
foreach group {pix_valid pix_slot pix_data pix_credit slot_busy req_valid req_accept req_data} {
    lappend south {*}[bus_ports $group]
}

set index 0
foreach name $south x [free_positions [llength $south] 1.0 [expr {$width - 1.0}]] {
    set layer [expr {$index % 2 == 0 ? "M3" : "M5"}]
    set x     [on_track $layer $x]
    set wire  [lindex [dict get $tracks $layer] 2]
    put_pin $name $layer $x [expr {$depth / 2}] [list $wire $depth]
    incr index
}

# ============================================================================
# West and east edges: descriptor chain and scan
# ============================================================================
# Tile k's east pins face tile k+1's west pins, so each pair shares layer M4
# and height. Scan port k stands at the middle of chain k's band.

set chain_in  {}
set chain_out {}
foreach group {valid slot word data} {
    lappend chain_in  {*}[bus_ports cfg_in_$group]
    lappend chain_out {*}[bus_ports cfg_out_$group]
}

set chain_step 0.192
set chain_base [expr {$height / 2 - ([llength $chain_in] - 1) * $chain_step / 2}]
set wire       [lindex [dict get $tracks M4] 2]
set shape      [list $depth $wire]
foreach west $chain_in east $chain_out {
    set y [on_track M4 $chain_base]
    put_pin $west M4 [expr {$depth / 2}] $y $shape
    put_pin $east M4 [expr {$width - $depth / 2}] $y $shape
    set chain_base [expr {$chain_base + $chain_step}]
}
set chain_top [expr {$chain_base - $chain_step}]

set scan_in  [bus_ports scan_in]
set scan_out [bus_ports scan_out]
set bands    [llength $scan_in]
set low      [on_track M4 [expr {$height / 2 - ([llength $chain_in] - 1) * $chain_step / 2}]]
for {set k 0} {$k < $bands} {incr k} {
    set y [on_track M4 [expr {($k + 0.5) * $height / $bands}]]
    if {$y > $low - 1.0 && $y < $chain_top + 1.0} {
        error "pins: scan port $k at $y um meets the descriptor chain"
    }
    put_pin [lindex $scan_in $k]  M4 [expr {$depth / 2}] $y $shape
    put_pin [lindex $scan_out $k] M4 [expr {$width - $depth / 2}] $y $shape
}

# ============================================================================
# North edge: clock, reset and scan enable
# ============================================================================
# The clock enters at the middle, above the tile's clock trunk.

set wire  [lindex [dict get $tracks M5] 2]
set shape [list $wire $depth]
set top   [expr {$height - $depth / 2}]
foreach name {clk rst_n scan_en} offset {0.0 -2.0 2.0} {
    set x [on_track M5 [expr {$width / 2 + $offset}]]
    if {[is_blocked $x]} {
        error "pins: $name at $x um meets a power strap"
    }
    put_pin $name M5 $x $top $shape
}

# ============================================================================
# Check
# ============================================================================

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {[dict size $placed] != $ports} {
    error "pins: [dict size $placed] of $ports ports placed"
}
puts "pins: $ports ports placed on a tile of $width x $height um"
