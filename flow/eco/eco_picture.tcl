# ============================================================================
# eco_picture.tcl : the ECO's new cells in the routed tile
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Display
# ============================================================================

set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option {"Shape Types/Pins" false}
lappend options -display_option {"Misc/Instances/Names" false}

# ============================================================================
# Cell classes
# ============================================================================
# The viewer fixes the colour of each highlight group.

set classes {
    stage15 0 "stage 15 registers" #00ff00
    stage16 7 "stage 16 registers" #8080ff
    added   4 "cells of the ECO"   red
}
foreach {class group label colour} $classes {
    set members($class) {}
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match eco_clamp.* $name] || [string match *g_word?6?.word_q?12?* $name]} {
        lappend members(added) $inst
    } elseif {[string match {u_seam_remap.tap_*} $name]} {
        lappend members(stage16) $inst
    } elseif {[regexp {^u_taps\.(tap_|outside_|width_log2|face|slot)} $name]} {
        lappend members(stage15) $inst
    }
}
foreach {class group label colour} $classes {
    puts [format "%-20s %5d cells" $label [llength $members($class)]]
}

# ============================================================================
# Image
# ============================================================================
# The rows that hold the highlighted cells, with 10 um on either side, span
# 1200 pixels across the tile's full width, with a legend under them

set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $micron}]
set bottom [expr {double([$die dy]) / $micron}]
set top    0.0
foreach {class group label colour} $classes {
    foreach inst $members($class) {
        set y [expr {double([lindex [$inst getLocation] 1]) / $micron}]
        set bottom [expr {min($bottom, $y)}]
        set top    [expr {max($top, $y)}]
    }
}
set bottom     [expr {max($bottom - 10, 0)}]
set top        [expr {min($top + 10, double([$die dy]) / $micron)}]
set resolution [expr {($top - $bottom) / 1200}]
set legend_y   [expr {$bottom - 12 * $resolution}]
set area       [list [expr {-1.5 * $width}] [expr {$legend_y - 60 * $resolution}] \
                     [expr {2.5 * $width}] $top]

if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
gui::show {
    foreach {class group label colour} $classes {
        foreach inst $members($class) {
            gui::highlight_inst [$inst getName] $group
        }
    }
    set y $legend_y
    foreach {class group label colour} $classes {
        add_label -position [list [expr {-1.5 * $width}] $y] -anchor "left center" -color $colour -size 14 $label
        set y [expr {$y - 18 * $resolution}]
    }
    save_image -resolution $resolution -area $area {*}$options $::env(IMAGE)
    gui::hide
} false
