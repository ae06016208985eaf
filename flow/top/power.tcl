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
set pair_m8 [expr {2 * $top_m8_width + $top_m8_spacing}]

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
# M8 pairs run at an even step from the middle of the south strip to the top
# of the tile row. The north strip is too low for a pair and is fed through
# the gap straps, and its edge stays clear of via stacks beside the M7 pins.

set south_middle [expr {($core_y + $south_strip) / 2}]
set top_pair     [expr {$south_strip + $tile_h - $pair_m8 / 2}]
set m8_steps     [expr {int(ceil(($top_pair - $south_middle) / $top_m8_step))}]
set m8_pitch     [expr {($top_pair - $south_middle) / $m8_steps}]
set m8_offset    [expr {$south_middle - $pair_m8 / 2 - $core_y}]

# VDD and VSS straps of M9 alternate at half the bump pitch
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
add_pdn_stripe -grid block -layer M8 -width $top_m8_width -spacing $top_m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid block -layer M9 -width $top_m9_width -spacing $m9_spacing \
    -pitch $top_m9_pitch -offset $m9_offset
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# The tiles' M5 straps are their supply pins
define_pdn_grid -name tile -macro -cells {ta_tile} -halo $top_tile_halo
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.08

pdngen

puts [format "power: M5 pairs every %.3f um, M8 pairs every %.3f um, M9 pairs every %.1f um" \
    $m5_pitch $m8_pitch $top_m9_pitch]
