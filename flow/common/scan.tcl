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
