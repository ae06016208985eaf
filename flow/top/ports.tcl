# ============================================================================
# ports.tcl : port registers fixed below their south pins
# ============================================================================
# The register of a south pin is found through the pin's net. Registers of
# eight neighbouring pins share a column of the strip, one row each, and a
# quad's skid register sits eight rows above its main register. The lowest
# rows are left to the port buffers, which come in after placement.

proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc single_input {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# Register that takes an input pin on D, or drives an output pin through
# buffers and inverters; empty if the pin meets logic first
proc port_register {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
        }
        return ""
    }
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_register $driver]} {
            return $driver
        }
        if {![single_input $driver]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Registers by name up to the cell suffix, for the skid twins
set by_name {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict set by_name [lindex [split [$inst getName] "\$"] 0] $inst
    }
}

proc skid_twin {main} {
    set name [lindex [split [$main getName] "\$"] 0]
    if {![string match *main_q* $name]} {
        return ""
    }
    set name [string map {main_q skid_q} $name]
    if {[dict exists $::by_name $name]} {
        return [dict get $::by_name $name]
    }
    return ""
}

# ============================================================================
# Strip rows
# ============================================================================
# Full-width rows of the south strip from the bottom up, with the cells that
# already stand in them (taps and end caps).

set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] == [[$block getCoreArea] dx] && [$box yMax] <= [dbu $south_strip]} {
        lappend strip_rows [list [$box yMin] $row]
    }
}
set strip_rows [lmap entry [lsort -integer -index 0 $strip_rows] { lindex $entry 1 }]
set strip_rows [lrange $strip_rows $top_buffer_rows end]
if {[llength $strip_rows] < 2 * $top_port_columns} {
    error "ports: [llength $strip_rows] strip rows, [expr {2 * $top_port_columns}] needed"
}

set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set site_w [[[lindex $strip_rows 0] getSite] getWidth]

# Place an instance in a strip row at or east of x, past whatever is there
proc put_register {inst row x} {
    set y     [[$row getBBox] yMin]
    set wide  [[$inst getMaster] getWidth]
    set x     [expr {($x / $::site_w) * $::site_w}]
    set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span from to
            if {$x < $to && $x + $wide > $from} {
                set x [expr {(($to + $::site_w - 1) / $::site_w) * $::site_w}]
                set moved 1
            }
        }
    }
    dict lappend ::taken $y [list $x [expr {$x + $wide}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Placement
# ============================================================================

set fixed 0
set index 0
set column_x 0
foreach name $south_pins {
    set slot [expr {$index % $top_port_columns}]
    if {$slot == 0} {
        set column_x [dbu [lindex [dict get $placed $name] 1]]
    }
    set main [port_register [$block findBTerm $name]]
    if {$main ne ""} {
        put_register $main [lindex $strip_rows $slot] $column_x
        incr fixed
        set skid [skid_twin $main]
        if {$skid ne ""} {
            put_register $skid [lindex $strip_rows [expr {$slot + $top_port_columns}]] $column_x
            incr fixed
        }
    }
    incr index
}
puts "ports: $fixed port registers fixed below [llength $south_pins] south pins"
