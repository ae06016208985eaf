# ============================================================================
# cts.tcl : block clock trunk, south tree and timing repair
# ============================================================================

source flow/common/scenes.tcl
source flow/top/settings.tcl
source flow/common/clock.tcl
source flow/top/row.tcl
source flow/common/scan.tcl
source tools/hooks.tcl

# The kit's hold buffers give more delay for their area than plain buffers,
# so the hold repairs may use them.
unset_dont_use $top_hold_cells
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_wire_rc -clock -layer $top_clock_layer

# Estimates from the kit's extraction rules
estimate_by_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_repair_price $top_area_per_period $top_effort

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc dbu {value} {
    return [expr {round($value * $::micron)}]
}

# ============================================================================
# Helpers
# ============================================================================

# New clock cell centred on a point given in database units
proc place_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation {*}[snapped [$inst getMaster] $x $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# One-dimensional H-tree over the span from west to east, fed by a net at
# the middle. Each level halves the span and puts a buffer at the middle of
# each half. Returns the tap nets and their spans from west to east.
proc build_htree {prefix feed west east y masters} {
    if {![llength $masters]} {
        return [list [list $feed $west $east]]
    }
    set middle [expr {($west + $east) / 2}]
    set taps   {}
    foreach side {w e} from [list $west $middle] to [list $middle $east] {
        set name   ${prefix}$side
        set buffer [place_cell [lindex $masters 0] $name [expr {($from + $to) / 2}] $y]
        [$buffer findITerm A] connect $feed
        set net [drive_sinks [$buffer findITerm Y] ${name}_clk {}]
        lappend taps {*}[build_htree $name $net $from $to $y [lrange $masters 1 end]]
    }
    return $taps
}

# Tap whose span holds x, or the nearest end one
proc tap_at {taps x} {
    foreach tap $taps {
        lassign $tap net west east
        if {$x < $east} {
            return $net
        }
    }
    return [lindex $taps end 0]
}

# ============================================================================
# Block geometry
# ============================================================================
# The tile row spans from half a gap west of tile 0 to half a gap east of
# tile 15. The trunk buffers stand in the middle of the north strip.

set tiles [row_tiles]
set first [[lindex $tiles 0] getBBox]
set last  [[lindex $tiles end] getBBox]
set gap   [expr {[[[lindex $tiles 1] getBBox] xMin] - [$first xMax]}]
set west  [expr {[$first xMin] - $gap / 2}]
set east  [expr {[$last xMax] + $gap / 2}]
set centre [expr {($west + $east) / 2}]

set row_top   [$first yMax]
set row_foot  [$first yMin]
set north_y   [expr {($row_top + [$die yMax]) / 2}]
set south_y   [dbu $top_clock_south_height]
set gap_y     [expr {round($row_foot + $top_clock_gap_height * ($row_top - $row_foot))}]

set clock_net [[$block findBTerm clk] getNet]

# ============================================================================
# Gate copies and leaf buffers
# ============================================================================
# Every clock gate is copied so that each copy drives one compact cluster
# of registers with no buffer behind it. The copies share the enable and
# test pins, so they gate exactly as the original does. Registers on the
# free clock get leaf buffers in clusters of the same size, so that every
# register stands one cell below a tap tree.

set reach  [dbu $top_clock_leaf_reach]
set leaves {}
set gates  {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}

set copies 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
                    [split_sinks [clock_sinks [$output getNet]] $top_clock_leaf_sinks $reach]]
    $gate swapMaster [$db findMaster $top_clock_gate_cell]

    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        if {$index == 0} {
            $gate setLocation {*}[snapped [$gate getMaster] $x $y]
            $gate setPlacementStatus PLACED
            lappend leaves $gate
        } else {
            set copy [place_cell $top_clock_gate_cell "[$gate getName]_copy$index" $x $y]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            drive_sinks [$copy findITerm GCLK] "[$copy getName]_gclk" $group
            lappend leaves $copy
            incr copies
        }
        incr index
    }
}

set free {}
foreach iterm [clock_sinks $clock_net] {
    set inst [$iterm getInst]
    if {![$inst isBlock] && [$inst findITerm GCLK] eq "NULL"} {
        lappend free $iterm
    }
}
set buffers 0
foreach group [split_sinks $free $top_clock_leaf_sinks $reach] {
    lassign [centroid $group] x y
    set leaf [place_cell $top_clock_leaf_cell "clock_leaf_$buffers" $x $y]
    [$leaf findITerm A] connect $clock_net
    drive_sinks [$leaf findITerm Y] "clock_free_$buffers" $group
    lappend leaves $leaf
    incr buffers
}
puts "cts: [llength $gates] gates and $copies copies, $buffers leaf buffers"

# ============================================================================
# North trunk
# ============================================================================
# The root stands below the clk pin and feeds the trunk along the north
# strip and the branch down the middle gap. Three levels of buffers halve
# the row, and each buffer of the last level feeds the clk pins of the two
# tiles on either side of its gap, so every tile sees the same wire.

# The trunk starts after the root and the trunk cells, which delay the tile
# pins by as much. A tile's flops then fall on either side of the block's
# own registers, and the block skew stays close to that of the tile alone.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root    [place_cell $top_clock_root_cell clock_root [$pin_box xCenter] $north_y]
[$root findITerm A] connect $clock_net
set root_net [drive_sinks [$root findITerm Y] clock_root_clk {}]

set trunk_net $root_net
set index 0
foreach master $top_clock_trunk_cells {
    set trunk [place_cell $master clock_north_$index [$pin_box xCenter] $north_y]
    [$trunk findITerm A] connect $trunk_net
    set trunk_net [drive_sinks [$trunk findITerm Y] clock_north_${index}_clk {}]
    incr index
}

set north_taps [build_htree clock_north_ $trunk_net $west $east $north_y $top_clock_north_cells]
foreach tile $tiles {
    set pin [$tile findITerm clk]
    set net [tap_at $north_taps [[$tile getBBox] xCenter]]
    $pin disconnect
    $pin connect $net
}

# ============================================================================
# South branch and tree
# ============================================================================
# One buffer halfway down the gap between tiles 7 and 8 carries the branch
# to the feed buffers and the south root, which halves the row five times
# into 32 taps along the strip. Each gate copy and leaf buffer hangs on the
# tap above its span directly, so every register lies the same number of
# cells below the root. A tree builder under the taps had added one or two
# levels below the busiest taps only, and their port registers arrived well
# after the mean.

set gap_buffer [place_cell $top_clock_gap_cell clock_gap $centre $gap_y]
[$gap_buffer findITerm A] connect $root_net
set gap_net [drive_sinks [$gap_buffer findITerm Y] clock_gap_clk {}]

# The buffers ahead of the south root bring the mean arrival at the block's
# registers to that of the tiles' flops, which follows their clk pins by the
# tile's own insertion delay.
set south_feed $gap_net
set index 0
foreach master $top_clock_feed_cells {
    set trunk [place_cell $master clock_south_$index $centre $south_y]
    [$trunk findITerm A] connect $south_feed
    set south_feed [drive_sinks [$trunk findITerm Y] clock_south_${index}_clk {}]
    incr index
}

set south_root [place_cell $top_clock_root_cell clock_south $centre $south_y]
[$south_root findITerm A] connect $south_feed
set south_net [drive_sinks [$south_root findITerm Y] clock_south_clk {}]

set south_taps [build_htree clock_south_ $south_net $west $east $south_y $top_clock_south_cells]
foreach leaf $leaves {
    set pin [$leaf findITerm [expr {[$leaf findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set net [tap_at $south_taps [[$leaf getBBox] xCenter]]
    $pin disconnect
    $pin connect $net
}

set left [llength [clock_sinks $clock_net]]
if {$left != 1} {
    error "cts: $left pins left on the clock net beside the root"
}
puts "cts: [llength $north_taps] north taps for [llength $tiles] tiles, [llength $south_taps] south taps for [llength $leaves] leaves"

# ============================================================================
# Scan chains
# ============================================================================
# The block's own chains only. The tile row chains pass through the tiles
# and keep their order.

order_chains_by_leaf $top_chains

# ============================================================================
# Trunk wires
# ============================================================================

global_connect
detailed_placement
check_placement -verbose

# The trunk nets run on M6 and M7 at double spacing. Routed freely, the
# south trunk took detours on the lower layers of the crowded strip and
# reached the taps later than planned. Double width made the routed south
# root net slower too, with more capacitance and more resistance.
create_ndr -name clock_trunk -spacing *2
set trunk_nets [get_nets clock_*_clk]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
keep_nets_on_layers $top_trunk_layers $trunk_nets
puts "cts: [llength $trunk_nets] trunk nets on $top_trunk_layers"

# The repairs to come must leave the whole tree as it stands
set kept 0
set nets [list $root_net]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        foreach pin {Y GCLK} {
            set output [$inst findITerm $pin]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set_dont_touch [get_cells [$inst getName]]
                lappend nets [$output getNet]
                incr kept
            }
        }
    }
}
set_dont_touch [get_cells clock_root]
puts "cts: [incr kept] clock cells kept"

# ============================================================================
# Constraints after the tree
# ============================================================================
# The port budgets now count from the mean arrival at the registers.

set ::clock_tree_built 1
set ::input_hold_offset [expr {$top_hold_margin - $top_input_hold_margin}]
read_modes
estimate_parasitics -placement

# Arrival at each tile's clk pin, and the tile's own insertion on top
proc tile_arrivals {tiles scene} {
    foreach tile $tiles {
        set pin "[$tile getName]/clk"
        with_output_to_variable text {report_arrival -scene $scene -digits 1 [get_pins $pin]}
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            puts [format "cts: %-22s %-5s clk pin %6.1f to %6.1f ps" [$tile getName] $scene $early $late]
        }
    }
}

# Registers on port paths, by name. scan_en is left out, because it
# reaches every scan flop.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set names {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

# Spread of the block's own registers about their mean arrival, midway
# between early and late, as the port budgets take it, then that of the
# port registers about the same mean
proc register_arrivals {ports} {
    dict for {scene pins} [::clock_arrival::sinks clk] {
        set times [dict values $pins]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "cts: %-5s %d registers, %.1f to %.1f ps, mean %.1f ps" $scene \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

        set far {}
        dict for {pin time} $pins {
            set name [get_full_name $pin]
            if {[dict exists $ports [string range $name 0 [string last / $name]-1]]} {
                lappend far [list [expr {$time - $mean}] $name $time]
            }
        }
        if {![llength $far]} {
            continue
        }
        set offsets [lmap entry $far {lindex $entry 0}]
        puts [format "cts: %-5s %d port registers, %.1f to %.1f ps, %+.1f to %+.1f ps off the mean" \
            $scene [llength $far] [expr {$mean + [tcl::mathfunc::min {*}$offsets]}] \
            [expr {$mean + [tcl::mathfunc::max {*}$offsets]}] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        set far [lsort -real -decreasing -index 0 [lmap entry $far {
            lreplace $entry 0 0 [expr {abs([lindex $entry 0])}] }]]
        foreach entry [lrange $far 0 4] {
            puts [format "cts: %-5s   %-60s %.1f ps" $scene [lindex $entry 1] [lindex $entry 2]]
        }
    }
}

set ports [port_registers]
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
    tile_arrivals $tiles $scene
}
register_arrivals $ports

# ============================================================================
# Shader input padding
# ============================================================================
# Each shader input needs 40 to 52 ps of hold delay at FF behind its port
# buffer, since its minimum input delay counts from a reference register on
# another branch of the south tree. It gets one delay cell, the smallest
# whose delay covers its miss, in place of the string of small cells that
# the repair builds. The port buffers become the plain buffer with the least
# energy and are kept from the repairs, whose area recovery would otherwise
# make delay cells of them too.

proc hold_slack {port} {
    return [get_property [find_timing_paths -path_delay min -scenes fast -through $port] slack]
}

set sizes   [llength $top_pad_cells]
set padded  [dict create]
set buffers {}
foreach port [get_ports issue_data*] {
    set name   [get_full_name $port]
    set buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
    lappend buffers [$buffer getName]
    replace_cell [get_cells [$buffer getName]] $top_input_buffer_cell

    set miss [expr {$top_hold_margin - [hold_slack $port]}]
    if {$miss <= 0} {
        continue
    }
    set size 0
    while {$size < $sizes - 1 && [lindex $top_pad_delays $size] < $miss} {
        incr size
    }
    set index [llength $buffers]
    set output [$buffer findITerm Y]
    insert_buffer -net [[$output getNet] getName] -buffer_cell [lindex $top_pad_cells $size] \
        -buffer_name input_pad_$index -net_name input_pad_${index}_net
    set pad [[lindex [lsearch -inline -all -not -exact [[$output getNet] getITerms] $output] 0] getInst]
    while {$size < $sizes - 1 && [hold_slack $port] < $top_hold_margin} {
        incr size
        replace_cell [get_cells [$pad getName]] [lindex $top_pad_cells $size]
    }
    dict incr padded [lindex $top_pad_cells $size]
}
set_dont_touch [get_cells $buffers]
puts "cts: shader inputs padded by [join [lmap {master count} $padded {format "%d %s" $count $master}] {, }]"

# ============================================================================
# Repair
# ============================================================================
# Setup is repaired at the slow corner and hold at the fast one, in both
# modes. The design rule repairs cover the scan_en and rst_n trees, and run
# again after timing repair, which may stretch them.

repair_design_all_nets $top_slew_margin
repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold -hold_margin $top_hold_margin
repair_design_all_nets $top_slew_margin
detailed_placement
check_placement -verbose

# Buffer trees of scan_en and rst_n
foreach port {scan_en rst_n} {
    set nets    [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set sinks   0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set output [$inst findITerm Y]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                incr buffers
            } else {
                incr sinks
            }
        }
    }
    puts "cts: $port tree of $buffers buffers to $sinks pins"
}

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
}
register_arrivals $ports

# Slowest edge at a register clock pin, which bounds that at TT
set slowest 0
foreach pin [dict keys [dict get [::clock_arrival::sinks clk] slow]] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts [format "cts: slowest register clock edge %.1f ps at SS" $slowest]

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(STAGE_OUT)].v
