# ============================================================================
# scenes.tcl : a saved stage in both modes at two corners
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================
# settings.tcl reads each library once, without a corner. Here every read is
# taken for the slow corner and repeated with the fast twin of the file, so
# that the cell choices stay in settings.tcl alone.

define_corners slow fast

set fast_twin [dict create]
foreach slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES) {
    dict set fast_twin $slow $fast
}

rename read_liberty read_liberty_once
proc read_liberty {file} {
    read_liberty_once -corner slow $file
    read_liberty_once -corner fast [dict get $::fast_twin $file]
}
source flow/common/settings.tcl
rename read_liberty {}
rename read_liberty_once read_liberty

read_db $::env(STAGE_IN)

# ============================================================================
# Modes
# ============================================================================
# The functional mode holds the two corners above. Scan shift gets two scenes
# of its own, since only that mode times the hold of the scan inputs.

# A level that sets scan_hold_uncertainty times the hold of the scan links
# in the shift mode alone, with that uncertainty in place of the
# constraints' own. The functional mode times the same links through the
# same clock paths, and its padding would take the full hold margin.
#
# A repair stage that sets input_hold_offset (ps) times the hold of the
# shader inputs with their minimum input delay moved by that much in their
# favour, so that the repair's one hold margin leaves them only their own,
# smaller margin. The constraints' reference register stays.
proc read_modes {} {
    foreach mode {func shift} {
        set ::MODE $mode
        read_sdc -mode $mode $::env(SDC)
        if {[info exists ::scan_hold_uncertainty]} {
            set_mode $mode
            if {$mode eq "func"} {
                set_false_path -hold -to [get_pins -hierarchical */SI]
            } else {
                set_clock_uncertainty -hold $::scan_hold_uncertainty [get_clocks clk]
            }
        }
        if {[info exists ::input_hold_offset]} {
            set_mode $mode
            set_input_delay {*}$::outside -min $::input_hold_offset $::issue_in
        }
    }
    set_mode func
    set ::MODE func
}

read_modes
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source flow/common/wires.tcl

# Design rule repair over every net. scan_en is constant under case analysis
# in both modes, so the repair would pass over its nets, which reach every
# clock gate and scan flop: the case analysis is lifted for the repair and
# read back after it.
proc repair_design_all_nets {slew_margin} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    repair_design -slew_margin $slew_margin
    read_modes
}
