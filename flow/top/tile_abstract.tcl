# ============================================================================
# tile_abstract.tcl : early tile abstract from the tile floorplan
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

# Every layer that the tile draws on, M1 to M5, is closed over the whole
# outline, so the block routes over the tile on M6 and above only.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
puts [format "tile abstract: %.3f x %.3f um, %d pins" \
    [expr {double([$die dx]) / $scale}] [expr {double([$die dy]) / $scale}] \
    [llength [$block getBTerms]]]
