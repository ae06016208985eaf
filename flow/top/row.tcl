# ============================================================================
# row.tcl : the tile row of the block
# ============================================================================

# Tile instances from west to east
proc row_tiles {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} {
            lappend tiles [list [[$inst getBBox] xMin] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
}
