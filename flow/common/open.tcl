# ============================================================================
# open.tcl : read a saved stage and its constraints
# ============================================================================

source flow/common/settings.tcl
read_db $::env(STAGE_IN)

set ::MODE $::env(MODE)
read_sdc $::env(SDC)
source flow/common/wires.tcl
