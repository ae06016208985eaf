# ============================================================================
# clamp_off.tcl : trial change with edge_clamp held at 0
# ============================================================================
# Sourced after edge_clamp.tcl. Each new store flop gives way to a tie cell
# that holds its inverted output high, as a slot with the bit clear does, so
# that the netlist can be proved equal to release 1.1's.

foreach flop $store_flops {
    set value [[$flop findITerm QN] getNet]
    set name  [$flop getName]
    odb::dbInst_destroy $flop
    set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] $clamp_prefix.tie_[string map {[ _ ] _ $ _ . _ \\ {}} $name]]
    [$tie findITerm H] connect $value
}
puts "clamp off: [llength $store_flops] store flops tied to a clear bit"
