# ============================================================================
# picture.tcl : image of the placed block with its cells
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Metal, pins and blockages would hide the strips' cells, so only the cell
# and tile outlines are drawn. A pixel is a quarter micron, which still
# shows a single flop.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option {"Shape Types/Pins" false}
lappend options -display_option {"Blockages/Placement" false}
lappend options -display_option {"Misc/Instances/Names" false}

save_image -resolution 0.25 {*}$options $::env(IMAGE)
