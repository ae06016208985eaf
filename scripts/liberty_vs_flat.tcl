# ============================================================================
# liberty_vs_flat.tcl : tile port slack, Liberty model against flat
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set tolerance 10.0
set table     $::env(TABLE)
set scene     "$::env(MODE) $corner"
file mkdir [file dirname $table]

# ============================================================================
# Port reference
# ============================================================================
# The constraints take the register nearest the mean clock arrival as the
# reference of the port budgets. Flat, that can be a tile flop, whose clock
# path is shared with the paths to and from that tile's ports, and clock
# reconvergence then credits those paths with the shared part, which the
# model cannot. Both analyses therefore take the block's own register
# nearest the mean arrival of the block's own registers, which with the
# views must be the constraints' own choice. The two means are compared
# below.

set reference [mean_clock_arrival clk]
set own_choice [expr {[llength $::outside] == 4 ? [get_full_name [lindex $::outside 3]] : "none"}]

proc own_reference_pin {tiles} {
    set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set inside 0
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            lappend pins [list $name [expr {($early + $late) / 2.0}]]
        }
    }
    if {![llength $pins]} {
        return ""
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
    set ranked [lsort -real -index 1 [lmap pin $pins { list [lindex $pin 0] [expr {abs([lindex $pin 1] - $mean)}] }]]
    return [lindex $ranked 0 0]
}

set ::port_reference_pin [own_reference_pin $tiles]
if {$::port_reference_pin eq ""} {
    item 0 "$scene reference register" "no register of the block outside the tiles"
    exit 1
}
read_sdc $::env(SDC)
puts "$scene port reference register $::port_reference_pin"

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

# The block port at the far end of a tile port's worst path, or "-" where
# the path starts and ends at registers. Such a path counts from the port
# reference register.
proc far_port {pin side} {
    set ends [find_timing_paths -through $pin -path_delay $side]
    if {![llength $ends]} {
        return "-"
    }
    set end  [lindex $ends 0]
    set edge [expr {[get_property $pin direction] eq "input" ? "startpoint" : "endpoint"}]
    set far  [get_property $end $edge]
    return [expr {[get_property $far is_port] ? [get_full_name $far] : "-"}]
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
        set row [list [get_full_name $pin] [port_slack $pin max] [port_slack $pin min]]
        if {$view eq "model"} {
            lappend row [far_port $pin max] [far_port $pin min]
        }
        lappend rows $row
    }
}

# The mean clock arrival, from which the port budgets count, was read
# above. A flat design takes it over the tile flops as well.

if {$view eq "flat"} {
    set channel [open $table w]
    puts $channel "reference\t$reference"
    puts $channel "register\t$::port_reference_pin"
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    item [expr {[llength $rows] > 0}] "$scene flat ports" \
        "[llength $rows] tile ports of [llength $tiles] tiles timed flat"
    exit 0
}

# ============================================================================
# Comparison
# ============================================================================

if {![file isfile $table]} {
    item 0 "$scene comparison" "no flat table $table"
    exit 1
}
set flat [dict create]
set channel [open $table]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name setup hold
    if {$name eq "reference"} {
        set flat_reference $setup
    } elseif {$name eq "register"} {
        set flat_register $setup
    } else {
        dict set flat $name [list $setup $hold]
    }
}
close $channel
if {![info exists flat_reference] || ![info exists flat_register] || ![dict size $flat]} {
    item 0 "$scene comparison" "flat table $table holds no reference, no register or no port"
    exit 1
}

# Tile ports of the flat table that the model does not have
set names   [lmap row $rows { lindex $row 0 }]
set unknown [lmap name [dict keys $flat] { expr {$name in $names ? [continue] : $name} }]
item [expr {![llength $unknown]}] "$scene model ports" \
    "[llength $rows] tile ports with the model, [dict size $flat] flat,\
     [llength $unknown] flat only[expr {[llength $unknown] ? ", first [lindex $unknown 0]" : ""}]"

# The register that the block's sign-off takes sits this far from the
# mean over all the flops of the block
set gap [expr {$reference - $flat_reference}]
item [expr {abs($gap) <= $tolerance}] "$scene port reference" \
    "mean clock arrival [ps $flat_reference] ps flat, [ps $reference] ps with the model, [ps $gap] ps apart"
item [expr {$flat_register eq $::port_reference_pin && $own_choice eq $::port_reference_pin}] \
    "$scene reference register" \
    "$::port_reference_pin with the model, $flat_register flat, the constraints' own $own_choice"

set report [open [file rootname $table].compared.tsv w]
puts $report "port\tcheck\tflat\tmodel\tdifference\tblock port"
foreach {check index} {setup 1 hold 2} {
    set compared 0
    set free 0
    set faults {}
    set largest -1.0
    set where ""
    set instances [dict create]
    foreach row $rows {
        set name  [lindex $row 0]
        set model [lindex $row $index]
        set far   [lindex $row [expr {$index + 2}]]
        set tile  [file dirname $name]
        dict incr instances $tile 0
        if {![dict exists $flat $name]} {
            lappend faults "$name not timed flat"
            dict incr instances $tile
            continue
        }
        set timed [lindex [dict get $flat $name] [expr {$index - 1}]]
        if {$timed eq "INF" && $model eq "INF"} {
            incr free
            continue
        }
        if {$timed eq "INF" || $model eq "INF"} {
            lappend faults "$name constrained in one analysis only (flat $timed, model $model)"
            dict incr instances $tile
            continue
        }
        incr compared
        set difference [expr {$model - $timed}]
        puts $report "$name\t$check\t[ps $timed]\t[ps $model]\t[ps $difference]\t$far"

        # Largest difference of each instance
        if {![dict exists $instances $tile,worst] || abs($difference) > abs([dict get $instances $tile,worst])} {
            dict set instances $tile,worst $difference
            dict set instances $tile,port [file tail $name]
        }
        if {abs($difference) > $tolerance} {
            dict incr instances $tile
        }

        if {abs($difference) > $largest} {
            set largest [expr {abs($difference)}]
            set where "$name (flat [ps $timed], model [ps $model])"
        }
        if {abs($difference) > $tolerance} {
            set fault "$name [ps $difference] ps"
            if {$far ne "-"} {
                append fault " from $far"
            }
            lappend faults $fault
        }
    }

    foreach tile [lmap tile $tiles { get_full_name $tile }] {
        if {![dict exists $instances $tile,worst]} {
            item 0 "$scene $check $tile" "no port compared"
            continue
        }
        set over [dict get $instances $tile]
        item [expr {$over == 0}] "$scene $check $tile" \
            "largest [ps [dict get $instances $tile,worst]] ps at [dict get $instances $tile,port],\
             $over ports beyond [ps $tolerance] ps or timed in one analysis only"
    }

    set detail "$compared ports compared, $free unconstrained in both"
    if {$compared} {
        append detail ", largest difference [ps $largest] ps at $where"
    }
    if {[llength $faults]} {
        append detail "; [llength $faults] beyond [ps $tolerance] ps, first [lindex $faults 0]"
    }
    item [expr {$compared > 0 && ![llength $faults]}] "$scene $check" $detail
}
close $report
