# ============================================================================
# ta_tile.sdc : lane tile timing, functional and scan shift modes
# ============================================================================
# Times in ps, loads in fF.

set mode func
foreach name {::MODE ::env(MODE)} {
    if {[info exists $name]} {
        set mode [set $name]
        break
    }
}
if {$mode ni {func shift}} {
    error "ta_tile.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clock
# ============================================================================

set period [dict get {func 888.889 shift 10000.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test mode
# ============================================================================

if {$mode eq "func"} {
    # Functional operation never shifts, so scan_en is held low and only the
    # D paths of the scan flops and the functional clock-gate enables are timed.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode only moves the chains, so scan_en is held high and every
    # scan flop is timed through its SI pin with every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at this tile's registers.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_in    [get_ports {pix_data[*]}]
set control_in [get_ports {pix_valid pix_slot}]
set lane_out   [get_ports {pix_credit slot_busy[*] req_valid req_data[*]}]
set accept_in  [get_ports req_accept]
set north_in   [get_ports {rst_n scan_en}]
set chain_in   [get_ports {cfg_in_valid cfg_in_slot cfg_in_word[*] cfg_in_data[*] scan_in[*]}]
set chain_out  [get_ports {cfg_out_valid cfg_out_slot cfg_out_word[*] cfg_out_data[*] scan_out[*]}]

if {$mode eq "func"} {
    # Lane registers stand beside their pins, so the top's lane wires keep
    # the rest of the cycle
    set_input_delay  {*}$outside -max 640 $lane_in
    set_output_delay {*}$outside -max 680 $lane_out

    # The ingress count and the pipeline enable read these before a register
    set_input_delay  {*}$outside -max 580 $control_in

    # Skid-empty flop of the top, read unregistered by the request register
    set_input_delay  {*}$outside -max 267 $accept_in

    # Reset register and scan enable of the north strip
    set_input_delay  {*}$outside -max 533 $north_in

    # Neighbour tile across the gap, half a cycle on each side
    set_input_delay  {*}$outside -max 444 $chain_in
    set_output_delay {*}$outside -max 444 $chain_out
} else {
    # Scan shift at 100 MHz, half the period outside on every port
    set_input_delay  {*}$outside -max 5000 [concat $lane_in $control_in $accept_in $north_in $chain_in]
    set_output_delay {*}$outside -max 5000 [concat $lane_out $chain_out]
}

set_input_delay  {*}$outside -min 0 [concat $lane_in $control_in $accept_in $north_in $chain_in]
set_output_delay {*}$outside -min 0 [concat $lane_out $chain_out]
