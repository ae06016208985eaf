# ============================================================================
# flat_design.tcl : block and tiles linked for timing
# ============================================================================

# Every checked item prints one line, PASS or FAIL, for the run driver
proc item {ok label detail} {
    puts [format "%s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $detail]
}

proc need {names} {
    set missing {}
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            lappend missing $name
        }
    }
    return $missing
}

proc ps {value} {
    return [format "%.1f" $value]
}

# Tile instances ordered by lane
proc tile_instances {} {
    set tiles {}
    foreach cell [get_cells -filter "ref_name == $::env(TILE)" *] {
        if {![regexp {\[(\d+)\]} [get_full_name $cell] -> lane]} {
            set lane 999
        }
        lappend tiles [list $lane $cell]
    }
    return [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
}

# ============================================================================
# Inputs
# ============================================================================
# VIEW flat reads the tile netlist and its parasitics under every instance.
# VIEW model reads the tile as its Liberty cell, for the comparison.

set view   [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "flat"}]
set needed {CORNER CORNER_LIBS TILE TOP TOP_NETLIST TOP_SPEF SDC MODE}
lappend needed {*}[expr {$view eq "flat" ? {TILE_NETLIST TILE_SPEF} : {TILE_LIB}}]
set missing [need $needed]
if {[llength $missing]} {
    item 0 "inputs" "not set: $missing"
    exit 1
}
set corner $::env(CORNER)

set files [list $::env(TOP_NETLIST) $::env(SDC) {*}$::env(CORNER_LIBS)]
lappend files {*}[expr {$view eq "flat" ? [list $::env(TILE_NETLIST) $::env(TILE_SPEF)] : [list $::env(TILE_LIB)]}]
set absent [lmap file $files { expr {[file isfile $file] ? [continue] : $file} }]
if {[llength $absent]} {
    item 0 "inputs $corner" "missing [join $absent]"
    exit 1
}

# ============================================================================
# Design
# ============================================================================
# No LEF is read, so the design links from Liberty alone and keeps the tile
# hierarchy that read_spef -path needs.

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
if {$view eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
} else {
    read_liberty $::env(TILE_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# A cell that no Liberty file knows is linked as an empty box and would
# silently cut its paths. Only fill, decap and tap cells may be so.
set boxes {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0 && liberty_cell == NULL" *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        lappend boxes $master
    }
}
if {[llength $boxes]} {
    item 0 "timing models $corner" \
        "[llength $boxes] cells without Liberty: [lrange [lsort -unique $boxes] 0 4]"
    exit 1
}

set tiles [tile_instances]
set empty [lmap tile $tiles {
    expr {$view eq "model" || [llength [get_cells -quiet "[get_full_name $tile]/*"]] ? [continue] : $tile}
}]
if {![llength $tiles] || [llength $empty]} {
    item 0 "tiles $corner" "[llength $tiles] instances of $::env(TILE), [llength $empty] of them empty"
    exit 1
}

# ============================================================================
# Parasitics
# ============================================================================

if {$view eq "flat"} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}
# Without the block's parasitics the run goes on, to show what it can, and
# fails.
set top_spef [file isfile $::env(TOP_SPEF)]
if {$top_spef} {
    read_spef $::env(TOP_SPEF)
} else {
    item 0 "block parasitics $corner" "missing $::env(TOP_SPEF)"
}

# ============================================================================
# Constraints
# ============================================================================

set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
