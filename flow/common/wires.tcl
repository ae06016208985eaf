# ============================================================================
# wires.tcl : layer resistance and capacitance for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
