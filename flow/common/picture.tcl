# ============================================================================
# picture.tcl : image of a placed or routed layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# The longer side of the die spans 1600 pixels
set block  [ord::get_db_block]
set die    [$block getDieArea]
set longer [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$longer / 1600}] $::env(IMAGE)
