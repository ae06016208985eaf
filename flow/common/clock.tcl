# ============================================================================
# clock.tcl : clock-tree helpers shared by both levels
# ============================================================================

# Input pins that a clock net drives
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Mean location of the cells of some pins, in database units
proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Halve a set of sinks across its longer side until every part holds at
# most limit pins and spans at most reach database units
proc split_sinks {sinks limit reach} {
    set keyed {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend keyed [list [$box xCenter] [$box yCenter] [[$iterm getInst] getName] $iterm]
    }
    set xs   [lmap entry $keyed {lindex $entry 0}]
    set ys   [lmap entry $keyed {lindex $entry 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && max($wide, $tall) <= $reach} {
        return [list $sinks]
    }
    set axis   [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -index 2 $keyed]]

    set parts [expr {max(2, ($limit + [llength $sinks] - 1) / $limit)}]
    set cut   [expr {(($parts + 1) / 2) * [llength $sinks] / $parts}]
    set low   [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 3}]
    set high  [lmap entry [lrange $sorted $cut end] {lindex $entry 3}]
    return [concat [split_sinks $low $limit $reach] [split_sinks $high $limit $reach]]
}

# Lower left corner of a cell centred on a point, on the nearest site and row
proc snapped {master x y} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step [$site getWidth]
    set row  [$site getHeight]
    return [list [expr {round(double($x - [$master getWidth] / 2) / $step) * $step}] \
                 [expr {round(double($y - $row / 2) / $row) * $row}]]
}

# Move sinks onto a new clock net driven by an output pin
proc drive_sinks {output name sinks} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    $output connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}
