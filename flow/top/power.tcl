# ============================================================================
# power.tcl : block rails, gap straps and M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core    [$block getCoreArea]
set core_x  [expr {double([$core xMin]) / $micron}]
set core_y  [expr {double([$core yMin]) / $micron}]
set pair_m5 [expr {2 * $top_m5_width + $top_m5_spacing}]

# ============================================================================
# M5 straps
# ============================================================================
# The lattice is anchored on the middle of the first gap. Pairs that fall on
# a tile are cut by its grid and remain only in the strip. The lane
# repeaters stand in the gap rows inside the lane band, which via stacks
# reach only at its power windows, so each gap has wider pairs on either
# side of its middle pair to carry their current along the band.

set gap_middle [expr {$margin + $tile_w + $gap / 2}]
set m5_pitch   [expr {$pitch / $top_m5_per_tile}]
set m5_offset  [expr {fmod($gap_middle - $pair_m5 / 2 - $core_x, $m5_pitch)}]
set gap_pair   [expr {2 * $top_gap_width + $top_gap_spacing}]
set gap_rows   [expr {$gap - 2 * [lindex $top_tile_halo 0]}]
set gap_step   [expr {$gap_rows / (2 * $top_gap_pairs + 1)}]

# ============================================================================
# M8 and M9 mesh
# ============================================================================
# Bump rows start at the middle of the south strip's cell rows and repeat at
# the bump pitch. Each M8 strap is 0.544 um wide, because the M6 pads of
# the via stacks below take the strap's width, and the kit allows M6 no
# wider than 0.544 um.
#
# The strip's bump row has two groups of four pairs at the ends of its cell
# rows, which keeps its M5 runs short. Inside the lane band, M6 and M7 power
# stands only in the power windows, so each window holds the most pairs
# that fit in it. The window at the tile middle feeds the tiles, whose
# current sign-off draws there, and it is centred on that height. Above the
# band one group lies at its edge and one at each bump row above that.

set m8_step    [expr {$top_m8_width + $top_m8_gap}]
set strip_top  [expr {$south_strip - [lindex $top_tile_halo 1] - $top_pin_band}]
set bump_first [expr {($core_y + $strip_top) / 2}]
set band_low   $south_strip
set band_high  [expr {$south_strip + $top_lane_band}]
set tile_top   [expr {$south_strip + $tile_h}]
set tile_mid   [expr {$south_strip + $tile_h / 2}]

proc group_height {pairs} {
    return [expr {2 * $pairs * $::m8_step - $::top_m8_gap}]
}

# A group alternates VDD and VSS straps and comes from one call, since the
# generator drops a strap that lies within 1 um of one drawn by an earlier
# call. Offsets name strap centres, counted from the core's lower edge.
proc add_m8_group {centre pairs} {
    global top_m8_width top_m8_gap m8_step core_y
    set height [group_height $pairs]
    add_pdn_stripe -grid block -layer M8 -width $top_m8_width -spacing $top_m8_gap \
        -pitch [expr {2 * $m8_step}] -number_of_straps $pairs \
        -offset [expr {$centre - $height / 2 + $top_m8_width / 2 - $core_y}]
    lappend ::groups [list $centre $pairs]
}

# VDD and VSS columns of M9 alternate at half the bump pitch. Each column
# has straps side by side under its bump pad, because the rows without
# bumps are fed along M9.
set m9_offset    [expr {$top_m9_pitch / 4 - $top_m9_width / 2}]
set m9_spacing   [expr {$top_m9_pitch / 2 - $top_m9_width}]

# ============================================================================
# Grids
# ============================================================================
# Vias above M5 take a wider cut pitch than the generated default, which
# breaks the kit's cut spacing on V6 and V8. Stacks up from M5 keep to one
# column of cuts, because the deck wants each V6 cut as wide as its M7 pad
# (V6.M7.AUX.2), which the wider arrays on the 0.312 um gap straps broke.

define_pdn_grid -name block -starts_with POWER -pins {M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width $top_m5_width -spacing $top_m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
for {set side 1} {$side <= $top_gap_pairs} {incr side} {
    foreach sign {-1 1} {
        set centre [expr {$gap_middle + $sign * $side * $gap_step}]
        add_pdn_stripe -grid block -layer M5 -width $top_gap_width -spacing $top_gap_spacing \
            -pitch $pitch -offset [expr {fmod($centre - $gap_pair / 2 - $core_x + $pitch, $pitch)}]
    }
}

# Strip
set groups {}
set strip_group [group_height $top_strip_pairs]
if {$strip_top - $core_y < 2 * $strip_group + $top_m8_gap} {
    error "power: the strip's cell rows are too low for two groups of $top_strip_pairs pairs"
}
add_m8_group [expr {$core_y + $strip_group / 2}] $top_strip_pairs
add_m8_group [expr {$strip_top - $strip_group / 2}] $top_strip_pairs

# Lane band windows
foreach window $top_lane_windows {
    lassign $window from to
    set low   [expr {$south_strip + $from}]
    set high  [expr {$south_strip + $to}]
    set pairs [expr {int(floor(($high - $low + $top_m8_gap) / (2 * $m8_step) + 1e-6))}]
    if {$pairs < 1} {
        error "power: the lane window from $low to $high um holds no strap pair"
    }
    set centre [expr {($low + $high) / 2}]
    if {$low <= $tile_mid && $tile_mid <= $high} {
        set half   [expr {[group_height $pairs] / 2}]
        set centre [expr {min(max($tile_mid, $low + $half), $high - $half)}]
    }
    add_m8_group $centre $pairs
}

# Above the band
set tile_group [group_height $top_m8_pairs]
set edge_row   [expr {$band_high + $top_m8_gap + $tile_group / 2}]
set row_top    [expr {$tile_top - $tile_group / 2}]
add_m8_group $edge_row $top_m8_pairs
for {set bump [expr {$bump_first + $top_bump_pitch}]} {$bump <= $row_top} {set bump [expr {$bump + $top_bump_pitch}]} {
    if {$bump - $tile_group / 2 > $edge_row + $tile_group / 2 + $top_m8_gap} {
        add_m8_group $bump $top_m8_pairs
    }
}

for {set strap 0} {$strap < $top_m9_straps} {incr strap} {
    set shift [expr {($strap - ($top_m9_straps - 1) / 2.0) * ($top_m9_width + $top_m9_gap)}]
    add_pdn_stripe -grid block -layer M9 -width $top_m9_width -spacing $m9_spacing \
        -pitch $top_m9_pitch -offset [expr {$m9_offset + $shift}]
}
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch 0.08 -max_columns 1
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# The tiles' M5 straps are their supply pins
define_pdn_grid -name tile -macro -cells {ta_tile} -halo $top_tile_halo
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.08

pdngen

puts [format "power: M5 pairs every %.3f um, gap pairs %.3f um apart, M9 straps %d per column every %.1f um" \
    $m5_pitch $gap_step $top_m9_straps $top_m9_pitch]
puts "power: lane band from $band_low to $band_high um, M8 groups (centre, pairs):\
    [join [lmap group $groups { format {%.3f %d} {*}$group }] {, }]"
