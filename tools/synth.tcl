# ============================================================================
# synth.tcl : synthesis of one level to a flat netlist
# ============================================================================

set top $::env(TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# The first threshold named gives the flops. Scan flops come in by layout,
# and DFFHQx4 has no scan twin, so every flop is a DFFHQN of that threshold.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
foreach vt [lrange $::env(VT_TAGS) 1 end] {
    lappend barred "DFF*_ASAP7_75t_$vt"
}

# The full adder FAx1 is slow at the slow corner, and its chains set the
# worst tile paths after placement. Barring it, with the margin below, moved
# the placed tile from -83.9 to -27.3 ps (run T02-tile-placement).
lappend barred FAx1*

# SLVT is left to layout, which places it by name where a wire or the clock
# needs it
lappend barred *_ASAP7_75t_SL
set_dont_use $barred

# ============================================================================
# Registers and hierarchy
# ============================================================================
# Sign-off pairs every register of the RTL with one flop of the netlist, so
# registers are kept as written, never merged or inverted.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules while logic is optimised across them, so that cells
# are counted per unit. The netlist is written flat.
set_keep_hierarchy -all -across

# ============================================================================
# Design and constraints
# ============================================================================

read_rtl -top $top {*}$::env(RTL_FILES)
set ::MODE func
read_sdc -read_dir $::env(SDC_SOURCE_DIR) $::env(SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# tree to come must not be charged to port paths. A zero latency says so.
set_clock_latency 0 [all_clocks]

# Layout swaps every flop for a scan flop, which costs setup and
# clock-to-output, and placement adds wire. Synthesis aims inside the
# constraints' 27 ps of setup uncertainty by a margin, 40 ps for the tile.
set margin 40
if {[info exists ::env(SYNTH_MARGIN)]} {
    set margin $::env(SYNTH_MARGIN)
}
set_clock_uncertainty -setup [expr {27 + $margin}] [all_clocks]

# Clock gates instantiated in the RTL stay, the always-open ones too
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ============================================================================
# Build and write
# ============================================================================

set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages
report_results                > $out/results.txt
report_cell_usage             > $out/cells_by_unit.txt
report_cell_usage -flat       > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
write_netlist -flat -paths      $out/$top.v
write_register_record -flat     $out/registers.tsv
