# ============================================================================
# lane_picture.tcl : image of the routed lane-net band
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
source flow/top/row.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Only the signal wires on M6 and M7 are drawn, with the cells, so that the
# band and the repeater columns in the gaps stand out
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M6 M7}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
foreach kind {Power Ground Clock} {
    lappend options -display_option [list "Nets/$kind" false]
}
lappend options -display_option {"Shape Types/Pins" false}
lappend options -display_option {"Blockages/Placement" false}
lappend options -display_option {"Misc/Instances/Names" false}

# Four tiles at the middle of the row, from the die's foot to above the band
set tiles [row_tiles]
set west  [[[lindex $tiles 6] getBBox] xMin]
set east  [[[lindex $tiles 9] getBBox] xMax]
set north [expr {[[[lindex $tiles 0] getBBox] yMin] + round(170 * $micron)}]
set area  [lmap value [list $west 0 $east $north] { expr {double($value) / $micron} }]

save_image -resolution 0.2 -area $area {*}$options $::env(IMAGE)
