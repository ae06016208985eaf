# ============================================================================
# floorplan.tcl : block outline, tile row, strips, pins and grid
# ============================================================================

source flow/common/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set ::MODE func
read_sdc $::env(SDC)
source flow/common/wires.tcl
source flow/top/settings.tcl
source flow/common/scan.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}
proc dbu {value} {
    return [expr {round($value * $::micron)}]
}

# ============================================================================
# Tiles
# ============================================================================
# Instances of the tile are found by master and ordered by the lane index
# of their generate block, which is also their place from west to east.

set keyed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ta_tile"} {
        continue
    }
    if {![regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        error "floorplan: no lane index in [$inst getName]"
    }
    lappend keyed [list $lane $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
set lanes [llength $tiles]
if {$lanes != 16} {
    error "floorplan: $lanes tile instances found, 16 expected"
}

set master [[lindex $tiles 0] getMaster]
set tile_w [expr {double([$master getWidth]) / $micron}]
set tile_h [expr {double([$master getHeight]) / $micron}]

# ============================================================================
# Outline
# ============================================================================
# The largest gap within the limit that keeps every tile origin on the x
# step, then the margins, then the height for the aspect ratio. The north
# strip takes what the tile row and south strip leave, and the block grows
# taller than the ratio asks where that is less than its least height.

set pitch  [snap_down [expr {$tile_w + $top_gap_limit}] $top_x_step]
set gap    [expr {$pitch - $tile_w}]
set margin [snap_near $top_margin $top_x_step]
set width  [expr {2 * $margin + ($lanes - 1) * $pitch + $tile_w}]

# The south pins need their whole span inside the edge
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(issue|req)_} [$bterm getName]]} {
        incr pin_count
    }
}
set pin_span [expr {($pin_count - 1) * $top_south_pitch}]
while {$width < $pin_span + 2.0} {
    set margin [expr {$margin + $top_x_step}]
    set width  [expr {2 * $margin + ($lanes - 1) * $pitch + $tile_w}]
}

set row_h       0.27
set south_strip [snap_near $top_south_strip $top_y_step]
set north_strip [snap_near [expr {$width / $top_aspect - $south_strip - $tile_h}] $row_h]
if {$north_strip < $top_north_least} {
    set north_strip [snap_up $top_north_least $row_h]
}
set height [expr {$south_strip + $tile_h + $north_strip}]

lassign $top_core_inset inset_south inset_north
initialize_floorplan -site $top_site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 $inset_south $width [expr {$height - $inset_north}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

puts [format "floorplan: block %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
puts [format "floorplan: tile %.3f x %.3f um, gap %.3f um, margin %.3f um" $tile_w $tile_h $gap $margin]
puts [format "floorplan: south strip %.3f um, north strip %.3f um" $south_strip $north_strip]

# ============================================================================
# Tile row
# ============================================================================

set lane 0
foreach inst $tiles {
    $inst setOrient R0
    $inst setLocation [dbu [expr {$margin + $lane * $pitch}]] [dbu $south_strip]
    $inst setPlacementStatus FIRM
    incr lane
}

# ============================================================================
# Rows, taps and blockages
# ============================================================================
# Rows are cut around the tiles. Every row piece in a gap or margin is
# shorter than the tap step, and its two end caps serve as its taps.

lassign $top_tile_halo halo_x halo_y

# No row stands in a band of the south strip below each tile. Each tile
# takes 227 lane nets through its south edge on M3 and M5, and their via
# stacks down from M6 and M7 need the band's tracks to themselves. The rows
# of the band are cut into the pieces under the gaps and margins before the
# taps go in.
set row_foot  [expr {[[[lindex $tiles 0] getBBox] yMin] - [dbu $halo_y]}]
set band_foot [expr {$row_foot - [dbu $top_pin_band]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_foot || [$box yMin] >= $row_foot} {
        continue
    }
    set site   [$row getSite]
    set step   [$site getWidth]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set name   [$row getName]
    set pieces [list $x]
    foreach inst $tiles {
        set tile [$inst getBBox]
        lappend pieces [expr {[$tile xMin] - [dbu $halo_x]}] [expr {[$tile xMax] + [dbu $halo_x]}]
    }
    lappend pieces [$box xMax]
    odb::dbRow_destroy $row
    set index 0
    foreach {from to} $pieces {
        set from  [expr {$x + (($from - $x + $step - 1) / $step) * $step}]
        set sites [expr {($to - $from) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$index $site $from $y $orient HORIZONTAL $sites $step
        }
        incr index
    }
}

tapcell -distance $top_tap_step \
    -tapcell_master $top_tap \
    -endcap_master  $top_tap \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

foreach inst $tiles {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
        [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# Soft blockages keep the placer's cells out of the gaps, the margins and
# the north strip, so that every register stands in the south strip and one
# clock branch reaches all of them. Repair buffers and clock cells may still
# go there.
set die       [$block getDieArea]
set blocked_x [list [$die xMin]]
foreach inst $tiles {
    set box [$inst getBBox]
    lappend blocked_x [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box xMax] + [dbu $halo_x]}]
}
lappend blocked_x [$die xMax]
set row_top  [expr {[[[lindex $tiles 0] getBBox] yMax] + [dbu $halo_y]}]
foreach {from to} $blocked_x {
    set blockage [odb::dbBlockage_create $block $from $row_foot $to $row_top]
    $blockage setSoft
}
set blockage [odb::dbBlockage_create $block [$die xMin] $row_top [$die xMax] [$die yMax]]
$blockage setSoft

# ============================================================================
# Grid, pins, scan flops and port registers
# ============================================================================

source flow/top/power.tcl
source flow/top/pins.tcl
swap_scan_flops
global_connect
source flow/top/ports.tcl

write_db $::env(STAGE_OUT)
