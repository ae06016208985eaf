# ============================================================================
# slvt_share.tcl : SLVT share, tile utilization and block outline
# ============================================================================

set slvt_limit        25.0
set tile_utilization  58.0
set utilization_band  1.0
set tile_aspect       7.0
set block_aspect      2.7
set aspect_band       0.10
set tile_gap          10.0
set tile_count        16

proc item {ok label detail} {
    puts [format "%s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $detail]
}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

# Fill, decap and tap cells hold no logic and are not counted
proc physical {name} {
    return [regexp {^(DECAP|FILLER|TAPCELL)} $name]
}

# ============================================================================
# Inputs
# ============================================================================
# INPUT is the level's final DEF, or a netlist where no layout exists yet.

set level $::env(LEVEL)
set input $::env(INPUT)
set tile  $::env(TILE)
set files [list $input $::env(TECH_LEF) {*}$::env(CELL_LEFS)]
if {[info exists ::env(MACRO_LEFS)]} {
    lappend files {*}$::env(MACRO_LEFS)
}
if {[info exists ::env(SYNTH)]} {
    lappend files $::env(SYNTH)
}
set absent [lmap file $files { expr {[file isfile $file] ? [continue] : $file} }]
if {[llength $absent]} {
    item 0 "$level inputs" "missing [join $absent]"
    exit 1
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
set layout [string match *.def $input]
if {$layout} {
    read_def $input
} else {
    read_verilog $input
    link_design $level
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# SLVT share
# ============================================================================

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical $master] || $master eq $tile} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
item [expr {$cells > 0 && $share <= $slvt_limit}] "$level SLVT share" \
    [format "%.1f%% (limit %.0f%%), %d SLVT of %d cells in %s" $share $slvt_limit $slvt $cells \
        [file tail $input]]

if {!$layout} {
    exit 0
}

# ============================================================================
# Tile outline and utilization
# ============================================================================
# The outline is sized from the synthesized cells, with every flop counted
# at the size of the scan flop that replaces it, at 58% utilization.

set die    [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]

if {$level eq $tile} {
    set aspect [expr {$height / $width}]
    item [expr {abs($aspect / $tile_aspect - 1.0) <= $aspect_band}] "$level outline" \
        [format "%.3f x %.3f um, %.2f times as tall as wide (about %.0f)" $width $height $aspect $tile_aspect]

    set final 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![physical [$master getName]]} {
            set final [expr {$final + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    if {![info exists ::env(SYNTH)]} {
        item 0 "$level utilization" "no synthesized netlist given"
        exit 1
    }
    set channel [open $::env(SYNTH)]
    set text [read $channel]
    close $channel
    set area 0.0
    set unknown {}
    foreach {line name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
            set name SDFHx${drive}_ASAP7_75t_$flavour
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            if {$name ni {module}} {
                lappend unknown $name
            }
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set planned [expr {100.0 * $area / $core_area}]
    set ok [expr {![llength $unknown] && abs($planned - $tile_utilization) <= $utilization_band}]
    set detail [format "%.1f%% of the core by the synthesized cells (%.0f%% +- %.0f), %.1f%% in the final layout" \
        $planned $tile_utilization $utilization_band [expr {100.0 * $final / $core_area}]]
    if {[llength $unknown]} {
        append detail ", no LEF for [lsort -unique $unknown]"
    }
    item $ok "$level utilization" $detail
    exit 0
}

# ============================================================================
# Block outline and tile row
# ============================================================================

set aspect [expr {$width / $height}]
item [expr {abs($aspect / $block_aspect - 1.0) <= $aspect_band}] "$level outline" \
    [format "%.3f x %.3f um, %.2f times as wide as tall (about %.1f)" $width $height $aspect $block_aspect]

set row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile} {
        lappend row [list [um [[$inst getBBox] xMin]] $inst]
    }
}
set row [lsort -real -index 0 $row]
set faults {}
set previous ""
set widest 0.0
foreach entry $row {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        lappend faults "[$inst getName] in [$inst getOrient]"
    }
    if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [$previous xMax]}]]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0.0 || $gap > $tile_gap} {
            lappend faults [format "%s %.3f um from its neighbour" [$inst getName] $gap]
        }
        if {[$box yMin] != [$previous yMin]} {
            lappend faults "[$inst getName] off the row"
        }
    }
    set previous $box
}
if {[llength $row] != $tile_count} {
    lappend faults "[llength $row] tiles"
}
item [expr {![llength $faults]}] "$level tile row" \
    [format "%d tiles in R0 in one row, widest gap %.3f um (limit %.0f)%s" [llength $row] $widest $tile_gap \
        [expr {[llength $faults] ? "; [join [lrange $faults 0 2] {; }]" : ""}]]
