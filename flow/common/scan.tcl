# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================
# The kit's scan flops have only QN, as the functional DFFHQN flops do, so a
# swap keeps every functional pin. Each chain inverts at every stage.

# Scan twin of a functional flop master, or the empty string
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        return ""
    }
    return [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
}

# Replace every functional flop by its scan twin under the same name
proc swap_scan_flops {} {
    set block   [ord::get_db_block]
    set enable  [[$block findBTerm scan_en] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name      [$inst getName]
        set placement [$inst getPlacementStatus]
        set location  [$inst getLocation]
        set orient    [$inst getOrient]
        set nets      {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        $scan setOrient $orient
        if {$placement ne "NONE" && $placement ne "UNPLACED"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $placement
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Net of an output pin, made if the pin drives nothing yet
proc scan_output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set inst  [$iterm getInst]
        set net   [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output through an AND with scan_en, placed on the chain's last
# flop. The last flop may have no reset, and the output must be known once
# reset has acted, so the output is held low outside shift.
proc gate_scan_output {port source last k} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "scan: no AND2x2_ASAP7_75t_R for the scan output gates"
    }
    set gate [odb::dbInst_create $block $master "scan_out_gate_$k"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$k"]
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    # A port is driven by a buffer, never by logic
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $gated
    set driven [odb::dbNet_create $block "scan_out_driven_$k"]
    [$buffer findITerm Y] connect $driven
    $port connect $driven
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

# Stitch the scan flops into chains between scan_in[k] and scan_out[k].
# Flops are split by height into one band per chain, south to north, and
# each band is walked in columns from west to east, up and down in turn,
# so that a chain enters on the west edge and leaves on the east edge.
proc stitch_scan_chains {chains column_width limit} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list [$inst getName] [$box xCenter] [$box yCenter] $inst]
        }
    }
    set count [llength $flops]
    set length [expr {($count + $chains - 1) / $chains}]

    if {$length > $limit} {
        error "scan: $count flops need chains of $length, over the limit of $limit"
    }

    set flops [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 0 $flops]]]
    set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]
    set longest 0
    for {set k 0} {$k < $chains} {incr k} {
        set band [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]

        # Serpentine order inside the band
        set keyed {}
        foreach flop $band {
            lassign $flop name x y inst
            set index [expr {$x / $column}]
            set rise  [expr {$index % 2 == 0 ? $y : -$y}]
            lappend keyed [list $index $rise $x $name $inst]
        }
        set order [lsort -integer -index 0 [lsort -integer -index 1 \
            [lsort -integer -index 2 [lsort -index 3 $keyed]]]]

        # Chain from the west port through the band to the east port
        set source [[$block findBTerm "scan_in\[$k\]"] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$k\]"]
            [$block findBTerm "scan_in\[$k\]"] connect $source
        }
        foreach entry $order {
            set inst [lindex $entry 4]
            [$inst findITerm SI] connect $source
            set source [scan_output_net [$inst findITerm QN]]
        }

        # Drop the tie that held scan_out[k] low
        set port [$block findBTerm "scan_out\[$k\]"]
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            $port disconnect
            set pins [$tied getITerms]
            if {[llength [$tied getBTerms]] == 0 && [llength $pins] == 1} {
                set driver [[lindex $pins 0] getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $tied
                }
            }
        }
        gate_scan_output $port $source [lindex $order end 4] $k

        set longest [expr {max($longest, [llength $order])}]
        puts "scan: chain $k holds [llength $order] flops"
    }
    puts "scan: $count flops in $chains chains, the longest $longest"
}

# ============================================================================
# Chains in clock-leaf order
# ============================================================================
# After the clock tree, each chain is put in order of the clock leaves of
# its flops, so that most links join two flops on one leaf and need no hold
# padding. Leaves follow each other by the mean place of their flops in the
# stitched order, and flops on one leaf keep that order. The leaves of the
# first and the last flop stay at the ends, so that the links to the scan
# ports keep their length. A link that the
# placement repairs had buffered is joined directly again, and the buffers
# and inverters that no longer drive anything are removed.

proc scan_path_cell {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flop or port behind a scan input, and the path cells on the way
proc scan_source {iterm} {
    set block [ord::get_db_block]
    set net   [$iterm getNet]
    set cells {}
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [lindex [$net getBTerms] 0] $cells]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            error "scan: no driver on [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst $cells]
        }
        if {![scan_path_cell $inst]} {
            error "scan: [$inst getName] on the scan path to [[$iterm getInst] getName] is no buffer"
        }
        lappend cells $inst
        set net [[other_input $inst] getNet]
    }
}

proc other_input {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getSigType] eq "SIGNAL"} {
            return $pin
        }
    }
    error "scan: [$inst getName] has no input"
}

proc order_chains_by_leaf {chains} {
    set block     [ord::get_db_block]
    set after     [dict create]
    set first_net [dict create]
    set path      {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_source [$inst findITerm SI]] kind source cells
        lappend path {*}[lmap cell $cells {$cell getName}]
        dict set after [$source getName] $inst
        dict set first_net [$inst getName] [[$inst findITerm SI] getNet]
    }

    set joined 0
    set links  0
    for {set k 0} {$k < $chains} {incr k} {
        set port "scan_in\[$k\]"
        if {![dict exists $after $port]} {
            error "scan: no flop behind $port"
        }
        set gate [$block findInst scan_out_gate_$k]
        if {$gate eq "NULL"} {
            error "scan: no scan_out_gate_$k"
        }
        lassign [scan_source [$gate findITerm A]] kind last cells
        lappend path {*}[lmap cell $cells {$cell getName}]

        # Stitched order
        set order {}
        set inst  [dict get $after $port]
        set head  [dict get $first_net [$inst getName]]
        while {1} {
            lappend order $inst
            if {$inst eq $last} {
                break
            }
            if {![dict exists $after [$inst getName]]} {
                error "scan: chain $k ends at [$inst getName], not at its output gate"
            }
            set inst [dict get $after [$inst getName]]
        }

        # Leaves by the mean place of their flops
        set members [dict create]
        set index 0
        foreach inst $order {
            dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
            incr index
        }
        set ranked {}
        set ends   [list [[[lindex $order 0] findITerm CLK] getNet] [[[lindex $order end] findITerm CLK] getNet]]
        dict for {leaf entries} $members {
            set total 0
            foreach entry $entries {
                incr total [lindex $entry 0]
            }
            set rank [expr {double($total) / [llength $entries]}]
            if {$leaf eq [[lindex $ends 1] getName]} {
                set rank [expr {$rank + [llength $order]}]
            }
            if {$leaf eq [[lindex $ends 0] getName]} {
                set rank [expr {$rank - [llength $order]}]
            }
            lappend ranked [list $rank $leaf]
        }
        set chain {}
        foreach entry [lsort -real -index 0 $ranked] {
            foreach member [dict get $members [lindex $entry 1]] {
                lappend chain [lindex $member 1]
            }
        }

        # Links in the new order
        set source $head
        set previous ""
        foreach inst $chain {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $source
            if {$previous ne "" && [[[$previous findITerm CLK] getNet] getName] ne
                                   [[[$inst findITerm CLK] getNet] getName]} {
                incr joined
            }
            incr links
            set previous $inst
            set source [scan_output_net [$inst findITerm QN]]
        }
        set input [$gate findITerm A]
        $input disconnect
        $input connect $source
        puts "scan: chain $k holds [llength $chain] flops on [dict size $members] clock leaves"
    }

    # Path cells left without a load
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [lsort -unique $path] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$output ne "" && $output ne "NULL" && [llength [$output getBTerms]] == 0 &&
                [llength [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set changed 1
            }
        }
    }
    puts "scan: $links links, $joined between clock leaves, $removed path cells removed"
}
