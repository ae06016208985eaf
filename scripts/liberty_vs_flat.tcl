# ============================================================================
# liberty_vs_flat.tcl : tile port slack, Liberty model against flat
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set tolerance 10.0
set table     $::env(TABLE)
file mkdir [file dirname $table]

# Unconstrained pins read as INF
proc slack_of {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return "INF"
    }
    return $value
}

proc worst {values} {
    set numbers [lsearch -all -inline -not $values INF]
    if {![llength $numbers]} {
        return "INF"
    }
    return [tcl::mathfunc::min {*}$numbers]
}

# Leaf input pins and block outputs of a net, with tile inputs on it
# followed inside the tile
proc leaf_loads {net} {
    set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
            lappend loads {*}[leaf_loads [[$pin term] net]]
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Worst slack of the paths through a tile port. In the flat design an input
# port's paths all reach the loads inside the tile, and an output port's
# paths all reach the loads outside it. The model's pin is itself a timing
# point, so its own slack serves.
proc port_slack {pin side} {
    if {$::view eq "model"} {
        return [slack_of $pin $side]
    }
    if {[get_property $pin direction] eq "input"} {
        set loads [leaf_loads [[$pin term] net]]
    } else {
        set loads [leaf_loads [get_nets -of_objects $pin]]
    }
    if {![llength $loads]} {
        return "INF"
    }
    return [worst [lmap load $loads { slack_of $load $side }]]
}

# ============================================================================
# Port slack of every tile instance
# ============================================================================
# clk carries no data path and is left out.

set rows {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[get_property $pin name] eq "clk"} {
            continue
        }
        lappend rows [list [get_full_name $pin] [port_slack $pin max] [port_slack $pin min]]
    }
}

# The port budgets of the constraints count from the mean clock arrival at
# the registers, which a flat design takes over the tile flops as well.
set reference [mean_clock_arrival clk]

if {$view eq "flat"} {
    set channel [open $table w]
    puts $channel "reference\t$reference"
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    item [expr {[llength $rows] > 0}] "$corner flat ports" \
        "[llength $rows] tile ports of [llength $tiles] tiles timed flat"
    exit 0
}

# ============================================================================
# Comparison
# ============================================================================

if {![file isfile $table]} {
    item 0 "$corner comparison" "no flat table $table"
    exit 1
}
set flat [dict create]
set channel [open $table]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name setup hold
    if {$name eq "reference"} {
        set flat_reference $setup
    } else {
        dict set flat $name [list $setup $hold]
    }
}
close $channel

set gap [expr {$reference - $flat_reference}]
item [expr {abs($gap) <= $tolerance}] "$corner port reference" \
    "mean clock arrival [ps $flat_reference] ps flat, [ps $reference] ps with the model,\
     which moves the paths to and from block ports by [ps $gap] ps"

set report [open [file rootname $table].compared.tsv w]
puts $report "port\tcheck\tflat\tmodel\tdifference"
foreach {check index} {setup 1 hold 2} {
    set compared 0
    set free 0
    set faults {}
    set largest -1.0
    set where ""
    foreach row $rows {
        set name  [lindex $row 0]
        set model [lindex $row $index]
        if {![dict exists $flat $name]} {
            lappend faults "$name not timed flat"
            continue
        }
        set timed [lindex [dict get $flat $name] [expr {$index - 1}]]
        if {$timed eq "INF" && $model eq "INF"} {
            incr free
            continue
        }
        if {$timed eq "INF" || $model eq "INF"} {
            lappend faults "$name constrained in one analysis only (flat $timed, model $model)"
            continue
        }
        incr compared
        set difference [expr {abs($model - $timed)}]
        puts $report "$name\t$check\t[ps $timed]\t[ps $model]\t[ps $difference]"
        if {$difference > $largest} {
            set largest $difference
            set where "$name (flat [ps $timed], model [ps $model])"
        }
        if {$difference > $tolerance} {
            lappend faults "$name [ps $difference] ps"
        }
    }
    set detail "$compared ports compared, $free unconstrained in both"
    if {$compared} {
        append detail ", largest difference [ps $largest] ps at $where"
    }
    if {[llength $faults]} {
        append detail "; [llength $faults] beyond [ps $tolerance] ps, first [lindex $faults 0]"
    }
    item [expr {$compared > 0 && ![llength $faults]}] "$corner $check" $detail
}
close $report
