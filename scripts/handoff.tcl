# ============================================================================
# handoff.tcl : netlists and one mode's constraints of a routed level
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# ============================================================================
# Netlists
# ============================================================================
# The logical netlist leaves out tap, fill and decap cells. The physical one
# keeps every cell with its supply pins.

if {[info exists ::env(NETLIST_OUT)]} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
}
if {[info exists ::env(PHYSICAL_OUT)]} {
    write_verilog -include_pwr_gnd $::env(PHYSICAL_OUT)
}

# ============================================================================
# Constraints
# ============================================================================
# The port budgets refer to a register near the mean clock arrival, which is
# chosen on the extracted wires, as at sign-off. The written file holds plain
# values and needs none of the procedures that the source constraints call.

read_spef $::env(SPEF)
set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
