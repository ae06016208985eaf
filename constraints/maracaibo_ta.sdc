# ============================================================================
# maracaibo_ta.sdc : block timing, functional and scan shift modes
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
    error "maracaibo_ta.sdc: unknown mode '$mode'"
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

    # Each tile drives scan_out through an AND with its scan_en, so the links
    # between tiles are held low here as well. The tile's timing view serves
    # both modes and keeps the arcs, so the constant is set on its pins, as
    # flat timing finds it.
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == ta_tile" *] \
                             -filter "direction == output && name =~ scan_out*"]
} else {
    # Shift mode only moves the chains, so scan_en is held high and every
    # scan flop is timed through its SI pin with every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set issue_in  [get_ports {issue_valid issue_kind issue_slot issue_data[*]}]
set issue_out [get_ports issue_ready]
set cache_in  [get_ports {req_ready[*]}]
set cache_out [get_ports {req_valid[*] req_data[*]}]
set test_in   [get_ports {rst_n scan_en scan_in[*]}]
set test_out  [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $issue_out
set_load 4  [concat $cache_out $test_out]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at this block's registers. An
# analysis that compares two timing models of the block names the reference
# register itself, so that both take the same one.

source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
    set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
    set outside [at_mean_arrival clk]
}

if {$mode eq "func"} {
    # Shader issue port, distant issue logic
    set_input_delay  {*}$outside -max 445 $issue_in
    set_output_delay {*}$outside -max 445 $issue_out

    # Texture cache port, adjacent
    set_input_delay  {*}$outside -max 355 $cache_in
    set_output_delay {*}$outside -max 355 $cache_out

    # Reset and test controller, as distant as the issue logic
    set_input_delay  {*}$outside -max 445 $test_in
    set_output_delay {*}$outside -max 445 $test_out
} else {
    # Scan shift at 100 MHz, half the period outside on every port
    set_input_delay  {*}$outside -max 5000 [concat $issue_in $cache_in $test_in]
    set_output_delay {*}$outside -max 5000 [concat $issue_out $cache_out $test_out]
}

set_input_delay  {*}$outside -min 0 [concat $issue_in $cache_in $test_in]
set_output_delay {*}$outside -min 0 [concat $issue_out $cache_out $test_out]
