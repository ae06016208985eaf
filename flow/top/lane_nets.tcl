# ============================================================================
# lane_nets.tcl : nets between the strip and the tile pins
# ============================================================================

# Nets that join one pin on a tile's south edge to cells of the block, each
# as a list of the net, the tile's pin and the block's pins on it. Nets that
# reach several tiles (beat and slot broadcasts, quad accepts) are left out.
proc lane_nets {} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set foot [[$inst getBBox] yMin]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$iterm getBBox] yMin] != $foot} {
                continue
            }
            set tiles  0
            set others {}
            foreach other [$net getITerms] {
                if {[[$other getInst] isBlock]} {
                    incr tiles
                } else {
                    lappend others $other
                }
            }
            if {$tiles == 1 && [llength $others] && ![llength [$net getBTerms]]} {
                lappend lanes [list $net $iterm $others]
            }
        }
    }
    return $lanes
}
