# ============================================================================
# hooks.tcl : layout tool settings and repairs of its own
# ============================================================================

# Repair price and effort
# Crosstalk cures stay off, because no limit asks for them and they filled
# the strips with repeaters for the lane nets over the tiles.
proc set_repair_price {area_per_period {effort ""}} {
    set_signoff_parts -noise_cures 0
    set_opt_config -area_per_period $area_per_period
    if {$effort ne ""} {
        set_effort $effort
    }
}

# Estimates from extraction rules
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# Layers for chosen nets
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Repair on extracted wires, in rounds that are undone where they lose
proc repair_routed {setup_margin hold_margin rounds extract_args route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -rounds $rounds -more_rounds \
        -extract_args $extract_args -route_args $route_args
}
