# ============================================================================
# power.tcl : tile rails and M5 straps, the tile's power pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap pairs stand in the middle of an even number of equal columns, so the
# middle of the tile, where the clock trunk runs on M5, stays free, and no
# strap comes near the west and east pins.
set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set width   [expr {double([[$block getDieArea] dx]) / $micron}]
set strap   0.12
set gap     0.072
set columns [expr {max(2, 2 * round($width / (2 * $tile_strap_pitch)))}]
set pitch   [expr {floor($width / $columns / 0.048) * 0.048}]
set offset  [expr {round(($pitch - 2 * $strap - $gap) / 2 / 0.048) * 0.048}]

# Rails on M1 and M2 along every row, straps on M5 from the south edge to
# the north edge. The block grid lands its via stacks on the straps.
define_pdn_grid -name tile -pins {M5}
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap -spacing $gap -pitch $pitch -offset $offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
puts [format "power: %d strap pairs on M5 at a pitch of %.3f um" $columns $pitch]
