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
# a tile are cut by its grid and remain only in the strips.

set gap_middle [expr {$margin + $tile_w + $gap / 2}]
set m5_pitch   [expr {$pitch / $top_m5_per_tile}]
set m5_offset  [expr {fmod($gap_middle - $pair_m5 / 2 - $core_x, $m5_pitch)}]

# ============================================================================
# M8 and M9 mesh
# ============================================================================
# Bump rows start at the middle of the south strip's cell rows and repeat at
# the bump pitch while a group still fits below the top of the tile row. The
# north strip keeps its edge clear of via stacks beside the M7 pins and is
# fed through the gap straps. Each M8 strap is 0.544 um wide, because the
# M6 pads of the via stacks below take the strap's width, and the kit allows
# M6 no wider than 0.64 um.

set m8_step    [expr {$top_m8_width + $top_m8_gap}]
set tile_group [expr {2 * $top_m8_pairs * $m8_step - $top_m8_gap}]
set strip_top  [expr {$south_strip - [lindex $top_tile_halo 1] - $top_pin_band}]
set bump_first [expr {($core_y + $strip_top) / 2}]
set row_top    [expr {$south_strip + $tile_h - $tile_group / 2}]
set bump_rows  [expr {int(floor(($row_top - $bump_first) / $top_bump_pitch + 1e-6)) + 1}]

# A group alternates VDD and VSS straps and comes from one call, since the
# generator drops a strap that lies within 1 um of one drawn by an earlier
# call. Offsets name strap centres, counted from the core's lower edge.
proc add_m8_group {centre pairs} {
    global top_m8_width top_m8_gap m8_step core_y
    set height [expr {2 * $pairs * $m8_step - $top_m8_gap}]
    add_pdn_stripe -grid block -layer M8 -width $top_m8_width -spacing $top_m8_gap \
        -pitch [expr {2 * $m8_step}] -number_of_straps $pairs \
        -offset [expr {$centre - $height / 2 + $top_m8_width / 2 - $core_y}]
}

# VDD and VSS columns of M9 alternate at half the bump pitch. Each column
# has straps side by side under its bump pad, because the groups without
# bumps are fed along M9.
set m9_offset    [expr {$top_m9_pitch / 4 - $top_m9_width / 2}]
set m9_spacing   [expr {$top_m9_pitch / 2 - $top_m9_width}]

# ============================================================================
# Grids
# ============================================================================
# Vias above M5 take a wider cut pitch than the generated default, which
# breaks the kit's cut spacing on V6 and V8.

define_pdn_grid -name block -starts_with POWER -pins {M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width $top_m5_width -spacing $top_m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_m8_group [expr {$bump_first - $top_strip_apart / 2}] $top_strip_pairs
add_m8_group [expr {$bump_first + $top_strip_apart / 2}] $top_strip_pairs
add_m8_group [expr {$south_strip + $tile_h / 2}] $top_middle_pairs
for {set row 1} {$row < $bump_rows} {incr row} {
    add_m8_group [expr {$bump_first + $row * $top_bump_pitch}] $top_m8_pairs
}
for {set strap 0} {$strap < $top_m9_straps} {incr strap} {
    set shift [expr {($strap - ($top_m9_straps - 1) / 2.0) * ($top_m9_width + $top_m9_gap)}]
    add_pdn_stripe -grid block -layer M9 -width $top_m9_width -spacing $m9_spacing \
        -pitch $top_m9_pitch -offset [expr {$m9_offset + $shift}]
}
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# The tiles' M5 straps are their supply pins
define_pdn_grid -name tile -macro -cells {ta_tile} -halo $top_tile_halo
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.08

pdngen

puts [format "power: M5 pairs every %.3f um, %d bump rows from y %.3f um, M9 pairs every %.1f um" \
    $m5_pitch $bump_rows $bump_first $top_m9_pitch]
