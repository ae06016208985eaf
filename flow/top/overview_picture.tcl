# ============================================================================
# overview_picture.tcl : tile row, strips and repeater columns of the block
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
lappend options -display_option {"Blockages/Placement" false}
lappend options -display_option {"Misc/Instances/Names" false}

# ============================================================================
# Cell classes
# ============================================================================
# Standard cells are narrower than a pixel at this scale and show only as
# highlights. The viewer fixes the colour of each highlight group.

set classes {
    tile  7 "tiles"          #8080ff
    logic 2 "top logic"      cyan
    lane  0 "lane repeaters" #00ff00
    clock 4 "clock tree"     red
}
foreach {class group label colour} $classes {
    set members($class) {}
}

# Clock tree cells
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend members(clock) [$iterm getInst]
            }
        }
    }
}

# Tiles, lane repeaters and logic
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend members(tile) $inst
    } elseif {[string match lane_* [$inst getName]]} {
        lappend members(lane) $inst
    } elseif {[[$inst getMaster] getType] eq "CORE" && $inst ni $members(clock)} {
        lappend members(logic) $inst
    }
}

# Clock trunk nets, whose loads are all tree cells or tiles. The leaf nets
# to the flops are left out, since their flight lines would cover the strip.
set trunk_nets {}
foreach net $clock_nets {
    set trunk 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![$inst isBlock] && $inst ni $members(clock)} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        lappend trunk_nets $net
    }
}

foreach {class group label colour} $classes {
    puts [format "%-16s %6d cells" $label [llength $members($class)]]
}
puts [format "%-16s %6d nets" "clock trunk" [llength $trunk_nets]]

# ============================================================================
# Image
# ============================================================================
# The longer side of the die spans 1600 pixels, with a legend under it

set die        [$block getDieArea]
set width      [expr {double([$die dx]) / $micron}]
set height     [expr {double([$die dy]) / $micron}]
set resolution [expr {max($width, $height) / 1600}]
set margin     [expr {0.01 * $width}]
set legend_y   [expr {-30 * $resolution}]
set area       [list -$margin [expr {$legend_y - 20 * $resolution}] \
                     [expr {$width + $margin}] [expr {$height + $margin}]]

# Highlights are drawn only by a running viewer, so the image is saved from
# inside one. Without a display the viewer aborts the tool unless it is
# given the offscreen platform.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
gui::show {
    foreach {class group label colour} $classes {
        foreach inst $members($class) {
            gui::highlight_inst [$inst getName] $group
        }
        if {$class eq "clock"} {
            foreach net $trunk_nets {
                gui::highlight_net [$net getName] $group
            }
        }
    }
    set x 0
    foreach {class group label colour} $classes {
        add_label -position [list $x $legend_y] -anchor "left center" -color $colour -size 14 $label
        set x [expr {$x + 180 * $resolution}]
    }
    save_image -resolution $resolution -area $area {*}$options $::env(IMAGE)
    gui::hide
} false
