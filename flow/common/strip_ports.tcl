# ============================================================================
# strip_ports.tcl : netlist of a stage without some output ports
# ============================================================================

source flow/common/settings.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match $::env(DROP_PORTS) [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
