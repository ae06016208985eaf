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
# Each tile's share counts from its clk pin, the hierarchical pin of the
# flat design, and the block's share up to that pin is listed beside it.

foreach tile $tiles name $names {
    set pin   [get_pins -quiet "$name/clk"]
    set entry ""
    if {[llength $pin] == 1} {
        catch {set entry [expr {[arrival $pin] - $origin}]}
    }
    if {$entry eq "" || ![dict exists $groups $name]} {
        foreach label {insertion skew "from block clk"} {
            item 0 "$name $label" "no arrival at its clk pin, or no flops"
        }
        continue
    }
    set arrivals [dict get $groups $name]
    set late     [tcl::mathfunc::max {*}$arrivals]
    set early    [tcl::mathfunc::min {*}$arrivals]
    set inside   [expr {$late - $entry}]
    item [expr {$inside <= $tile_insertion}] "$name insertion" \
        "[ps $inside] ps from its clk pin (limit [ps $tile_insertion]), [llength $arrivals] flops"
    item [expr {$late - $early <= $tile_skew}] "$name skew" \
        "[ps [expr {$late - $early}]] ps (limit [ps $tile_skew]), flops from [ps $early] to [ps $late] ps"
    item [expr {$late <= $block_insertion}] "$name from block clk" \
        "[ps $late] ps to its latest flop (limit [ps $block_insertion]), block share [ps $entry] ps up to its clk pin"
}

# ============================================================================
# Block
# ============================================================================
# The block's own flops, then every flop of the block and its tiles

if {[dict exists $groups top]} {
    set own [dict get $groups top]
    set late  [tcl::mathfunc::max {*}$own]
    set early [tcl::mathfunc::min {*}$own]
    item [expr {$late <= $block_insertion}] "top flops insertion" \
        "[ps $late] ps from the clk pin (limit [ps $block_insertion]), [llength $own] flops from [ps $early] ps"
} else {
    item 0 "top flops insertion" "no flop clock pins found"
}

set all {}
dict for {owner arrivals} $groups {
    lappend all {*}$arrivals
}
if {[llength $all]} {
    set late  [tcl::mathfunc::max {*}$all]
    set early [tcl::mathfunc::min {*}$all]
    item [expr {$late <= $block_insertion}] "block insertion" \
        "[ps $late] ps from the clk pin (limit [ps $block_insertion]), [llength $all] flops"
    item [expr {$late - $early <= $block_skew}] "block skew" \
        "[ps [expr {$late - $early}]] ps (limit [ps $block_skew]), flops from [ps $early] to [ps $late] ps"
} else {
    item 0 "block insertion" "no flop clock pins found"
    item 0 "block skew" "no flop clock pins found"
}
