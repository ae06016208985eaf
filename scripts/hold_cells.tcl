# ============================================================================
# hold_cells.tcl : hold buffers by driver and by load pin
# ============================================================================

set hold_pattern  {^HB[1-4]xp67_}
set chain_pattern {^(BUF|INV|HB)}
set flop_pattern  {^(DFF|SDF|DHL|DLL)}
set load_kinds    {SI D logic tile port}

proc fail {message} {
    puts stderr "hold_cells: $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================
# DB_IN is a database, or DEF_IN a DEF read with TECH_LEF and CELL_LEFS.
# At the block top CELL_LEFS must hold the tile abstract as well.

if {![info exists ::env(TABLE)]} {
    fail "TABLE is not set, no file for the table"
}
if {[info exists ::env(DB_IN)]} {
    set input $::env(DB_IN)
    if {![file isfile $input]} {
        fail "no database $input"
    }
    read_db $input
} elseif {[info exists ::env(DEF_IN)]} {
    set input $::env(DEF_IN)
    set files [list $input $::env(TECH_LEF) {*}$::env(CELL_LEFS)]
    set absent [lmap file $files { expr {[file isfile $file] ? [continue] : $file} }]
    if {[llength $absent]} {
        fail "missing [join $absent]"
    }
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $input
} else {
    fail "neither DB_IN nor DEF_IN is set"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "no cells in $input"
}
set design [$block getName]

# ============================================================================
# Cell kinds
# ============================================================================
# A chain cell is a buffer, inverter or hold buffer with one input, which
# the trace passes through in both directions.

set chain_masters [dict create]
proc chain_cell {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $::chain_masters $name]} {
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        dict set ::chain_masters $name [expr {[regexp $::chain_pattern $name] && $inputs == 1}]
    }
    return [dict get $::chain_masters $name]
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

# Module prefix of an instance, the first u_ level of its hierarchical
# name, or the design for cells outside every module. DEF names may divide
# levels by '.' or '/' and escape the brackets.
proc module_of {inst} {
    if {[regexp {(?:^|[./])(u_[A-Za-z0-9_]+)} [$inst getName] -> module]} {
        return $module
    }
    return $::design
}

# ============================================================================
# Forward trace
# ============================================================================
# Load kinds at the far ends of the chains from a net

set ends_of [dict create]
proc net_ends {net path} {
    set key [$net getName]
    if {[dict exists $::ends_of $key]} {
        return [dict get $::ends_of $key]
    }
    if {$key in $path} {
        fail "chain loop through net $key"
    }
    lappend path $key
    set kinds {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend kinds port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock]} {
            lappend kinds tile
        } elseif {[chain_cell $inst]} {
            set output [signal_iterm $inst OUTPUT]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fail "output of [$inst getName] ($master) is not connected"
            }
            lappend kinds {*}[net_ends [$output getNet] $path]
        } elseif {[regexp $::flop_pattern $master] && [[$iterm getMTerm] getName] in {D SI}} {
            lappend kinds [[$iterm getMTerm] getName]
        } else {
            lappend kinds logic
        }
    }
    if {![llength $kinds]} {
        fail "net $key has no load"
    }
    set kinds [lsort -unique $kinds]
    dict set ::ends_of $key $kinds
    return $kinds
}

# ============================================================================
# Backward trace
# ============================================================================
# The driver of a net past any chain cells, as its kind, its module or
# port name and its pin

set driver_of [dict create]
proc net_driver {net path} {
    set key [$net getName]
    if {[dict exists $::driver_of $key]} {
        return [dict get $::driver_of $key]
    }
    if {$key in $path} {
        fail "chain loop through net $key"
    }
    lappend path $key
    set driver {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            regsub {\[[0-9]+\]$} [$bterm getName] {} port
            set driver [list port $port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$inst isBlock]} {
            set driver [list tile [module_of $inst] $pin]
        } elseif {[chain_cell $inst]} {
            set input [signal_iterm $inst INPUT]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                fail "input of [$inst getName] ($master) is not connected"
            }
            set driver [net_driver [$input getNet] $path]
        } elseif {[regexp $::flop_pattern $master]} {
            set driver [list flop [module_of $inst] $pin]
        } else {
            set driver [list logic [module_of $inst] $pin]
        }
    }
    if {![llength $driver]} {
        fail "net $key has no driver"
    }
    dict set ::driver_of $key $driver
    return $driver
}

# ============================================================================
# Census
# ============================================================================
# Every hold buffer is counted in its driver's row, in the row of its
# driver kind and in the total. One whose chains end at more than one kind
# of load is counted as mixed.

set masters [dict create]
set counts  [dict create]
set pins    [dict create]
set total   0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $hold_pattern $master]} {
        continue
    }
    incr total
    dict incr masters $master

    set output [signal_iterm $inst OUTPUT]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        fail "output of hold buffer [$inst getName] ($master) is not connected"
    }
    set ends [net_ends [$output getNet] {}]
    set load [expr {[llength $ends] == 1 ? [lindex $ends 0] : "mixed"}]

    set input [signal_iterm $inst INPUT]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "input of hold buffer [$inst getName] ($master) is not connected"
    }
    lassign [net_driver [$input getNet] {}] kind source pin

    foreach row [list [list $kind $source] [list $kind all] {all all}] {
        dict incr counts [list {*}$row cells]
        dict incr counts [list {*}$row $load]
        dict set pins $row $pin 1
    }
}
if {$total == 0} {
    fail "no hold buffers (masters matching $hold_pattern) in $input"
}

# ============================================================================
# Table
# ============================================================================
# Each driver kind leads with its own total, then its sources from the
# largest down. The drivers column counts distinct driving pins and ports.

set columns [list cells drivers {*}$load_kinds mixed]
set rows    {}
foreach kind {flop port tile logic} {
    set sources {}
    dict for {row found} $pins {
        lassign $row row_kind source
        if {$row_kind eq $kind && $source ne "all"} {
            lappend sources [list $source [dict get $counts [list $kind $source cells]]]
        }
    }
    if {[llength $sources]} {
        lappend rows [list $kind all]
        foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $sources]] {
            lappend rows [list $kind [lindex $entry 0]]
        }
    }
}
lappend rows {all all}

set layout  "%-6s %-18s %7s %7s %7s %7s %7s %7s %7s %7s"
set channel [open $::env(TABLE) w]
puts $channel [join [list level driver source {*}$columns] \t]
puts [format "Hold buffers in %s: %d" $design $total]
puts ""
puts [format $layout driver source {*}$columns]
foreach row $rows {
    set values {}
    foreach column $columns {
        if {$column eq "drivers"} {
            lappend values [dict size [dict get $pins $row]]
        } elseif {[dict exists $counts [list {*}$row $column]]} {
            lappend values [dict get $counts [list {*}$row $column]]
        } else {
            lappend values 0
        }
    }
    puts [format $layout {*}$row {*}$values]
    puts $channel [join [list $design {*}$row {*}$values] \t]
}
close $channel

puts ""
puts "By master: [join [lmap {master count} [lsort -stride 2 $masters] { format "%s %d" $master $count }] {, }]"

# Count against a limit, where one is given
if {[info exists ::env(LIMIT)]} {
    if {![string is integer -strict $::env(LIMIT)]} {
        fail "LIMIT '$::env(LIMIT)' is not a count"
    }
    puts [format "%s  %-34s %d hold buffers in %s, at most %d" \
        [expr {$total <= $::env(LIMIT) ? "PASS" : "FAIL"}] hold_cells $total $design $::env(LIMIT)]
}
