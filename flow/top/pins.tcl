# ============================================================================
# pins.tcl : block pins on the south and north edges
# ============================================================================

# Track offset and pitch of the vertical pin layers, in um
set tracks {
    M5 {0.012 0.048}
    M7 {0.016 0.064}
}

proc on_track {layer position} {
    lassign [dict get $::tracks $layer] offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc layer_width {layer} {
    set tech [[ord::get_db] getTech]
    return [expr {double([[$tech findLayer $layer] getWidth]) / $::micron}]
}

# Ports of a bus, lowest bit first, found by query
proc bus_ports {name} {
    set keyed {}
    foreach bterm [$::block getBTerms] {
        set full [$bterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $full -> base bit] && $base eq $name} {
            lappend keyed [list $bit $full]
        } elseif {$full eq $name} {
            lappend keyed [list 0 $full]
        }
    }
    if {![llength $keyed]} {
        error "pins: no port $name"
    }
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Every port must be placed exactly once
set placed {}
proc put_pin {name layer x y} {
    if {[dict exists $::placed $name]} {
        error "pins: $name placed twice"
    }
    dict set ::placed $name [list $layer $x]
    set size [list [layer_width $layer] $::top_pin_depth]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# ============================================================================
# South edge
# ============================================================================
# Bit b of lane l of a wide port stands at index 16b + l of its group, so the
# 16 copies of a bit are neighbours. Handshake pins sit between the groups.

proc bit_major {name lanes} {
    set bits  [bus_ports $name]
    set width [expr {[llength $bits] / $lanes}]
    set order {}
    for {set b 0} {$b < $width} {incr b} {
        for {set l 0} {$l < $lanes} {incr l} {
            lappend order [lindex $bits [expr {$width * $l + $b}]]
        }
    }
    return $order
}

set south_pins [bit_major issue_data $lanes]
lappend south_pins issue_valid issue_ready issue_kind issue_slot
foreach valid [bus_ports req_valid] ready [bus_ports req_ready] {
    lappend south_pins $valid $ready
}
lappend south_pins {*}[bit_major req_data $lanes]

# Pins alternate between the layers, each on its own tracks, so neighbours
# stand 0.188 or 0.196 um apart and pins of one layer exactly 0.384 um.
set first [on_track [lindex $top_south_layers 0] \
    [expr {($width - ([llength $south_pins] - 1) * $top_south_pitch) / 2}]]
set index 0
foreach name $south_pins {
    set layer [lindex $top_south_layers [expr {$index % 2}]]
    set x     [on_track $layer [expr {$first + $index * $top_south_pitch}]]
    put_pin $name $layer $x [expr {$top_pin_depth / 2}]
    incr index
}

# ============================================================================
# North edge
# ============================================================================
# The clock stands at the middle with reset, scan enable and the block's own
# chains beside it. The tile row chains start above tile 0 and end above
# tile 15.

set top_y [expr {$height - $top_pin_depth / 2}]

proc north_row {names middle} {
    set start [expr {$middle - ([llength $names] - 1) * $::top_north_pitch / 2}]
    foreach name $names {
        put_pin $name $::top_north_layer [on_track $::top_north_layer $start] $::top_y
        set start [expr {$start + $::top_north_pitch}]
    }
}

set scan_in  [bus_ports scan_in]
set scan_out [bus_ports scan_out]
set chains   $top_chains

north_row [concat [lreverse [lrange $scan_in 0 [expr {$chains - 1}]]] rst_n clk scan_en \
    [lrange $scan_out 0 [expr {$chains - 1}]]] [expr {$width / 2}]

set first_tile [[lindex $tiles 0] getBBox]
set last_tile  [[lindex $tiles end] getBBox]
north_row [lrange $scan_in $chains end] \
    [expr {double([$first_tile xCenter]) / $micron}]
north_row [lrange $scan_out $chains end] \
    [expr {double([$last_tile xCenter]) / $micron}]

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
set clock_x [lindex [dict get $placed clk] 1]
puts [format "pins: %d ports, %d on the south edge from %.3f to %.3f um, clk at %.3f um" \
    $ports [llength $south_pins] $first [lindex [dict get $placed [lindex $south_pins end]] 1] $clock_x]
