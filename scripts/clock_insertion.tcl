# ============================================================================
# clock_insertion.tcl : insertion delay and skew at every tile instance
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set block_insertion  590.0
set tile_insertion   200.0
set block_skew       100.0
set tile_skew        80.0

# Every delay is the late arrival of the rising clock, with the derates of
# the constraints, and skew is the spread of those arrivals.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# ============================================================================
# Flop clock pins by instance
# ============================================================================

set origin [arrival [get_ports clk]]
set names  [lmap tile $tiles { get_full_name $tile }]
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set owner [string range $name 0 [expr {[string first / $name] - 1}]]
    if {$owner ni $names} {
        set owner top
    }
    dict lappend groups $owner [expr {[arrival $pin] - $origin}]
}
if {![dict exists $groups top] || [dict size $groups] != [llength $tiles] + 1} {
    item 0 "flops" "registers found in [dict size $groups] of [expr {[llength $tiles] + 1}] levels"
}

# ============================================================================
# Tiles
# ============================================================================
# The tile's clk pin is no timing point in a flat design, so the delay inside
# the tile is taken from the output of the block cell that drives its clock
# net. That counts the block's wire up to the tile as well.

foreach tile $tiles name $names {
    set net    [get_nets -of_objects [get_pins -of_objects $tile -filter "name == clk"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] != 1 || ![dict exists $groups $name]} {
        item 0 "$name insertion" "clock driver or flops not found"
        item 0 "$name skew" "clock driver or flops not found"
        continue
    }
    set entry   [expr {[arrival $driver] - $origin}]
    set arrivals [dict get $groups $name]
    set late    [tcl::mathfunc::max {*}$arrivals]
    set early   [tcl::mathfunc::min {*}$arrivals]
    set inside  [expr {$late - $entry}]
    item [expr {$inside <= $tile_insertion}] "$name insertion" \
        "[ps $inside] ps inside (limit [ps $tile_insertion]), driver [get_full_name $driver]\
         at [ps $entry] ps, [llength $arrivals] flops up to [ps $late] ps"
    item [expr {$late - $early <= $tile_skew}] "$name skew" \
        "[ps [expr {$late - $early}]] ps (limit [ps $tile_skew]), flops from [ps $early] to [ps $late] ps"
}

# ============================================================================
# Block
# ============================================================================

set all {}
dict for {owner arrivals} $groups {
    lappend all {*}$arrivals
}
if {[llength $all]} {
    set late  [tcl::mathfunc::max {*}$all]
    set early [tcl::mathfunc::min {*}$all]
    set own   {0}
    if {[dict exists $groups top]} {
        set own [dict get $groups top]
    }
    item [expr {$late <= $block_insertion}] "block insertion" \
        "[ps $late] ps from the clk pin (limit [ps $block_insertion]), [llength $all] flops,\
         block flops up to [ps [tcl::mathfunc::max {*}$own]] ps"
    item [expr {$late - $early <= $block_skew}] "block skew" \
        "[ps [expr {$late - $early}]] ps (limit [ps $block_skew]), flops from [ps $early] to [ps $late] ps,\
         block flops from [ps [tcl::mathfunc::min {*}$own]] ps"
} else {
    item 0 "block insertion" "no flop clock pins found"
    item 0 "block skew" "no flop clock pins found"
}
