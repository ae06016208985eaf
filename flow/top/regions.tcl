# ============================================================================
# regions.tcl : cell counts and utilization of the strips and gaps
# ============================================================================

source flow/common/settings.tcl
read_db $::env(STAGE_IN)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc area_of {box} {
    return [expr {double([$box dx]) * [$box dy] / $::micron / $::micron}]
}

# ============================================================================
# Regions
# ============================================================================
# Rows are sorted into the south strip, the north strip and the gaps and
# margins by where they stand against the tile row.

set low  1e12
set high 0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set low  [expr {min($low, [[$inst getBBox] yMin])}]
        set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
}

proc region_of {y} {
    if {$y < $::low} {
        return south
    }
    if {$y >= $::high} {
        return north
    }
    return gaps
}

set regions {south north gaps}
foreach region $regions {
    dict set rows  $region 0.0
    dict set cells $region 0
    dict set used  $region 0.0
    dict set taps  $region 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [region_of [$box yMin]] \
        [expr {[dict get $rows [region_of [$box yMin]]] + [area_of $box]}]
}

# ============================================================================
# Cells
# ============================================================================

set kinds {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set region [region_of [[$inst getBBox] yMin]]
    if {[string match TAPCELL* $master]} {
        dict incr taps $region
    } else {
        dict incr cells $region
        dict incr kinds [regsub {x[0-9p]+.*$} $master ""]
    }
    dict set used $region [expr {[dict get $used $region] + [area_of [$inst getBBox]]}]
}

set report [open $::env(REPORT) w]
puts $report [format "%-8s %10s %8s %8s %12s %8s" region "row um2" cells taps "area um2" util]
set total 0
foreach region $regions {
    puts $report [format "%-8s %10.1f %8d %8d %12.1f %7.1f%%" $region \
        [dict get $rows $region] [dict get $cells $region] [dict get $taps $region] \
        [dict get $used $region] [expr {100.0 * [dict get $used $region] / [dict get $rows $region]}]]
    incr total [dict get $cells $region]
}
puts $report "cells without taps and tiles: $total"
puts $report ""
foreach entry [lsort -integer -decreasing -index 1 [lmap {kind count} $kinds { list $kind $count }]] {
    puts $report [format "%-12s %6d" {*}$entry]
}
close $report
puts "regions: $total cells"
