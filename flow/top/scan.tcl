# ============================================================================
# scan.tcl : block and tile row scan chains
# ============================================================================

# Join chain j of every tile from west to east, from scan_in[first + j]
# through tile 0 to tile 15 and out on scan_out[first + j]. Tile k's east
# pins face tile k+1's west pins, so each link crosses one gap. The RTL makes
# the same links in lane order, so this only rewires where the placed order
# and the lane order differ, and the equivalence check then fails.
proc join_tile_chains {tiles first} {
    set block  [ord::get_db_block]
    set chains [llength [lsearch -all -glob \
        [lmap iterm [[lindex $tiles 0] getITerms] { [$iterm getMTerm] getName }] {scan_in*}]]

    for {set j 0} {$j < $chains} {incr j} {
        set port   [$block findBTerm "scan_in\[[expr {$first + $j}]\]"]
        set source [$port getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[[expr {$first + $j}]\]"]
            $port connect $source
        }

        foreach tile $tiles {
            set input [$tile findITerm "scan_in\[$j\]"]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $source

            set output [$tile findITerm "scan_out\[$j\]"]
            set source [$output getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$tile getName]_scan_out_$j"]
                $output connect $source
            }
        }

        set port [$block findBTerm "scan_out\[[expr {$first + $j}]\]"]
        if {[$port getNet] ne "NULL"} {
            $port disconnect
        }
        $port connect $source
    }
    puts "scan: $chains tile row chains joined through [llength $tiles] tiles"
}

# Ties and the buffers behind them that held the scan outputs and tile scan
# inputs low drive nothing once the chains are in, and are removed.
proc drop_unloaded {} {
    set block   [ord::get_db_block]
    set dropped 0
    set again   1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set loaded 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" &&
                    ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set loaded 1
                }
            }
            if {$loaded} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr dropped
            set again 1
        }
    }
    puts "scan: $dropped unloaded ties and buffers removed"
}

# Stitch the block's own flops into chains that start and end near their
# ports at the middle of the north edge. The flops are halved at the middle
# by count, each half is cut by height into bands, one per chain, and each
# chain runs outward along the upper half of its band and back along the
# lower half. Ends near the ports keep the scan port paths short, since the
# constraints time them in the functional mode too.
proc stitch_block_chains {chains limit} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list [$inst getName] [$box xCenter] [$box yCenter] $inst]
        }
    }
    set count  [llength $flops]
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $limit} {
        error "scan: $count flops need chains of $length, over the limit of $limit"
    }

    set ports {}
    for {set k 0} {$k < $chains} {incr k} {
        foreach name [list "scan_in\[$k\]" "scan_out\[$k\]"] {
            lappend ports [[[$block findBTerm $name] getBBox] xCenter]
        }
    }
    set middle [expr {([tcl::mathfunc::min {*}$ports] + [tcl::mathfunc::max {*}$ports]) / 2}]

    set flops [lsort -integer -index 1 [lsort -index 0 $flops]]
    set half  [expr {($count + 1) / 2}]
    set sides [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
    set bands [expr {$chains / 2}]

    set longest 0
    set k 0
    foreach side $sides {
        set side [lsort -integer -index 2 $side]
        set size [expr {([llength $side] + $bands - 1) / $bands}]
        for {set b 0} {$b < $bands} {incr b} {
            set band [lrange $side [expr {$b * $size}] [expr {($b + 1) * $size - 1}]]
            set split [expr {[llength $band] / 2}]

            # Outward along the upper half, back along the lower half
            set keyed {}
            foreach flop [lrange $band $split end] {
                lassign $flop name x y inst
                lappend keyed [list [expr {abs($x - $middle)}] $y $name $inst]
            }
            set order [lsort -real -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
            set keyed {}
            foreach flop [lrange $band 0 [expr {$split - 1}]] {
                lassign $flop name x y inst
                lappend keyed [list [expr {abs($x - $middle)}] $y $name $inst]
            }
            lappend order {*}[lsort -real -decreasing -index 0 \
                [lsort -integer -index 1 [lsort -index 2 $keyed]]]

            set port   [$block findBTerm "scan_in\[$k\]"]
            set source [$port getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "scan_in\[$k\]"]
                $port connect $source
            }
            foreach entry $order {
                set inst [lindex $entry 3]
                [$inst findITerm SI] connect $source
                set source [scan_output_net [$inst findITerm QN]]
            }
            set port [$block findBTerm "scan_out\[$k\]"]
            if {[$port getNet] ne "NULL"} {
                $port disconnect
            }
            gate_scan_output $port $source [lindex $order end 3] $k

            set longest [expr {max($longest, [llength $order])}]
            puts "scan: chain $k holds [llength $order] flops"
            incr k
        }
    }
    puts "scan: $count flops in $chains chains, the longest $longest"
}
