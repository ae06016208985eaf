# ============================================================================
# edge_clamp.tcl : edge clamp netlist change of the seam stage
# ============================================================================
# Sourced on a loaded tile, synthesized or routed. Flops of both kinds keep
# the register's value inverted on QN and take the next value on D.

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Cells of the change
# ============================================================================

set clamp_inverter      INVx1_ASAP7_75t_R
set clamp_face_inverter INVx2_ASAP7_75t_R
set clamp_select    AOI22x1_ASAP7_75t_R
set clamp_driver    BUFx12f_ASAP7_75t_R
set clamp_condition AND3x4_ASAP7_75t_R
set clamp_keep      NOR2x2_ASAP7_75t_R
set clamp_pair      AO22x1_ASAP7_75t_R
set clamp_triple    AO222x2_ASAP7_75t_R
set clamp_prefix    eco_clamp

set clamp_added     {}
set clamp_reused    0
set store_templates [dict create]
set old_d_nets   {}

# ============================================================================
# Netlist helpers
# ============================================================================

# Registers by their RTL name, without the suffix that synthesis adds and
# without the escapes that a netlist read may leave in the name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^([^$]+)\$} [string map {\\ {}} [$inst getName]] -> base]} {
        dict lappend registers $base $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "edge clamp: no single register $name"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "edge clamp: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A pin joins a net, which may be held against repair, as the clock nets
# are; the net keeps its hold
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# New cell with its inputs on the given nets and its output on a new net
proc add_cell {master_name name inputs output} {
    set master [$::db findMaster $master_name]
    set inst   [odb::dbInst_create $::block $master $::clamp_prefix.$name]
    dict for {pin net} $inputs {
        attach [$inst findITerm $pin] $net
    }
    set net [odb::dbNet_create $::block $::clamp_prefix.$name.out]
    [$inst findITerm $output] connect $net
    lappend ::clamp_added $inst
    return $net
}

# ============================================================================
# Nets by function
# ============================================================================
# A truth table is an integer over every pattern of the source nets, with
# pattern i giving source k the value of bit k of i. The tables spread
# through every cell whose inputs all have one, using the Liberty function
# of its output, so that an existing net of the wanted function is found
# wherever synthesis formed it.

set functions [dict create]
proc liberty_function {master_name} {
    if {![dict exists $::functions $master_name]} {
        set entry {}
        foreach pin [get_lib_pins -quiet */$master_name/*] {
            if {[get_property $pin direction] eq "output"} {
                set entry [list [get_property $pin name] [get_property $pin function]]
                break
            }
        }
        dict set ::functions $master_name $entry
    }
    return [dict get $::functions $master_name]
}

proc truth_tables {sources depth} {
    set count [llength $sources]
    set full  [expr {(1 << (1 << $count)) - 1}]
    set tables [dict create]
    for {set k 0} {$k < $count} {incr k} {
        set table 0
        for {set i 0} {$i < (1 << $count)} {incr i} {
            if {($i >> $k) & 1} {
                set table [expr {$table | (1 << $i)}]
            }
        }
        dict set tables [[lindex $sources $k] getName] $table
    }

    set frontier $sources
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                lassign [liberty_function [[$inst getMaster] getName]] output function
                if {$function eq ""} {
                    continue
                }
                set out_net [[$inst findITerm $output] getNet]
                if {$out_net eq "NULL" || [dict exists $tables [$out_net getName]]} {
                    continue
                }
                set values [dict create]
                set known  1
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal]} {
                        continue
                    }
                    set input_net [$input getNet]
                    if {$input_net eq "NULL" || ![dict exists $tables [$input_net getName]]} {
                        set known 0
                        break
                    }
                    dict set values [[$input getMTerm] getName] [dict get $tables [$input_net getName]]
                }
                if {!$known} {
                    continue
                }
                set expression [string map {! ~ * & + |} $function]
                set expression [regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {[dict get $values \1]}]
                dict set tables [$out_net getName] [expr [subst $expression] & $full]
                lappend next $out_net
            }
        }
        set frontier $next
    }
    return $tables
}

# Net of the wanted table, or the empty string. The selects add load to a
# net that they share, which slows the paths of release 1.1 through it, so
# only a net with that much setup slack at its driver is taken.
set reuse_slack 80.0

# Slack at the driver of every net, taken before the change, because cells
# that are added but not yet placed or routed distort the timing
set driver_slacks [dict create]
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && $pin ne "NULL"} {
                dict set driver_slacks [$net getName] [get_property $pin slack_max]
            }
        }
    }
}

proc driver_slack {net} {
    if {[dict exists $::driver_slacks [$net getName]]} {
        return [dict get $::driver_slacks [$net getName]]
    }
    return -1e30
}

proc net_with_table {tables wanted} {
    set best ""
    set best_slack -1e30
    dict for {name table} $tables {
        if {$table != $wanted} {
            continue
        }
        set net   [$::block findNet $name]
        set slack [driver_slack $net]
        if {$slack > $best_slack} {
            set best $net
            set best_slack $slack
        }
    }
    if {$best_slack >= $::reuse_slack} {
        return $best
    }
    return ""
}

# A flop's value in true polarity: an existing copy of its QN inverted, or
# a new inverter
set register_values [dict create]
proc register_value {inst} {
    set key [$inst getName]
    if {[dict exists $::register_values $key]} {
        return [dict get $::register_values $key]
    }
    set inverted [pin_net $inst QN]
    set value [net_with_table [truth_tables [list $inverted] 3] 1]
    if {$value ne ""} {
        incr ::clamp_reused
    } else {
        set name [string map {[ _ ] _ $ _ . _ \\ {}} $key]_value
        set value [add_cell $::clamp_inverter $name [dict create A $inverted] Y]
    }
    dict set ::register_values $key $value
    return $value
}

# A flop's value inverted: an existing copy of its QN where one has the
# slack, so that the flop's own output pin, which drives the paths of
# release 1.1 at their start, takes no more load; else QN itself
proc register_inverted {inst} {
    set inverted [pin_net $inst QN]
    set tables [dict remove [truth_tables [list $inverted] 3] [$inverted getName]]
    set copy [net_with_table $tables 2]
    if {$copy ne ""} {
        incr ::clamp_reused
        return $copy
    }
    return $inverted
}

# ============================================================================
# Descriptor store: bit 12 of word 6 in both slots
# ============================================================================
# Each new flop copies a word 6 flop of its slot: master, gated clock, scan
# enable and place in the chain, which it joins ahead of that flop. Both
# join the chain that holds most of word 6's flops. The D pin shares the
# reset-masked data bit 12 of word 0, so reset clears the bit as it clears
# the rest of the store.

# Scan input port that a flop's chain starts from, through scan flops and
# single-input cells
proc chain_port {flop} {
    set net [pin_net $flop SI]
    for {set step 0} {$step < 4000} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "edge clamp: the chain of [$flop getName] has no driver at [$net getName]"
        }
        if {[$driver findITerm SI] ne "NULL"} {
            set net [pin_net $driver SI]
            continue
        }
        set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] \
            {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}] NULL]
        if {[llength $inputs] != 1} {
            error "edge clamp: the chain of [$flop getName] passes [$driver getName]"
        }
        set net [lindex $inputs 0]
    }
    error "edge clamp: the chain of [$flop getName] does not end"
}

set word_flops [dict create]
dict for {name insts} $registers {
    if {[regexp {^u_front\.u_desc\.g_slot\[(\d)\]\.g_word\[6\]\.word_q\[(\d+)\]$} $name -> slot bit]} {
        dict set word_flops $slot $bit [lindex $insts 0]
    }
}

set scan [expr {[[dict get $word_flops 0 11] findITerm SI] ne "NULL"}]
set chain ""
if {$scan} {
    set counts [dict create]
    dict for {slot bits} $word_flops {
        dict for {bit flop} $bits {
            dict incr counts [chain_port $flop]
        }
    }
    set chain [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    puts "edge clamp: word 6 flops by chain: $counts, new flops join $chain"
}

set store_flops {}
set store_values {}
foreach slot {0 1} {
    set template ""
    foreach bit [lsort -integer -decreasing [dict keys [dict get $word_flops $slot]]] {
        set flop [dict get $word_flops $slot $bit]
        if {!$scan || [chain_port $flop] eq $chain} {
            set template $flop
            break
        }
    }
    set data_bit [register u_front.u_desc.g_slot\[$slot\].g_word\[0\].word_q\[12\]]
    regsub {word_q(\\?)\[\d+(\\?)\]} [$template getName] {word_q\1[12\2]} name

    set flop [odb::dbInst_create $block [$template getMaster] $name]
    attach [$flop findITerm CLK] [pin_net $template CLK]
    attach [$flop findITerm D] [pin_net $data_bit D]
    set value [odb::dbNet_create $block $clamp_prefix.edge_clamp_n_$slot]
    [$flop findITerm QN] connect $value

    if {$scan} {
        attach [$flop findITerm SE] [pin_net $template SE]
        set link [pin_net $template SI]
        [$template findITerm SI] disconnect
        attach [$flop findITerm SI] $link
        attach [$template findITerm SI] $value
    }
    lappend clamp_added $flop
    lappend store_flops $flop
    lappend store_values $value
    dict set store_templates $flop $template
}

# ============================================================================
# Slot select
# ============================================================================
# clamp = slot ? bit of slot 1 : bit of slot 0, formed from the inverted
# flop outputs by one AOI22. A buffer drives the 16 condition cells, whose
# inputs come to about 40 fF.

set slot_flop [register u_taps.slot]
set select [add_cell $clamp_select slot_select [dict create \
    A1 [lindex $store_values 1] A2 [register_value $slot_flop] \
    B1 [lindex $store_values 0] B2 [register_inverted $slot_flop]] Y]
set clamp [add_cell $clamp_driver slot_select_buffer [dict create A $select] Y]

# ============================================================================
# Stage 15 sources
# ============================================================================

# Each face bit goes to 16 select inputs, so it gets an inverter of its own
set face_value {}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [register u_taps.face\[$bit\]]
    lappend face_value [add_cell $clamp_face_inverter face_value_$bit [dict create A [pin_net $flop QN]] Y]
}

# Last texel of each level, w - 1 with w = 2^width_log2, so bit b is set
# when width_log2 > b. An existing net of that function is taken, else one
# cell forms the bit from the width flops, each input naming a width bit.
set last_decode {
    0  {OR4x1_ASAP7_75t_R   {A 0 B 1 C 2 D 3}}
    1  {OR3x1_ASAP7_75t_R   {A 1 B 2 C 3}}
    2  {AO211x2_ASAP7_75t_R {A1 1 A2 0 B 2 C 3}}
    3  {OR2x2_ASAP7_75t_R   {A 2 B 3}}
    4  {AO221x1_ASAP7_75t_R {A1 2 A2 1 B1 2 B2 0 C 3}}
    5  {AO21x1_ASAP7_75t_R  {A1 2 A2 1 B 3}}
    6  {AO31x2_ASAP7_75t_R  {A1 2 A2 1 A3 0 B 3}}
    7  {{}                  {}}
    8  {OA31x2_ASAP7_75t_R  {A1 2 A2 1 A3 0 B1 3}}
    9  {OA21x2_ASAP7_75t_R  {A1 2 A2 1 B 3}}
    10 {AO32x1_ASAP7_75t_R  {A1 3 A2 1 A3 0 B1 3 B2 2}}
    11 {AND2x2_ASAP7_75t_R  {A 3 B 2}}
    12 {OA211x2_ASAP7_75t_R {A1 1 A2 0 B 3 C 2}}
    13 {AND3x1_ASAP7_75t_R  {A 3 B 2 C 1}}
    14 {AND4x1_ASAP7_75t_R  {A 3 B 2 C 1 D 0}}
}

proc last_table {bit} {
    set wanted 0
    for {set i 0} {$i < 16} {incr i} {
        if {(~$i & 15) > $bit} {
            set wanted [expr {$wanted | (1 << $i)}]
        }
    }
    return $wanted
}

set last_value [dict create]
foreach level {0 1} {
    set width_flops {}
    set width_nets  {}
    for {set k 0} {$k < 4} {incr k} {
        set flop [register u_taps.width_log2\[[expr {4 * $level + $k}]\]]
        lappend width_flops $flop
        lappend width_nets [pin_net $flop QN]
    }
    set tables [truth_tables $width_nets 4]
    set width_values {}
    for {set bit 0} {$bit < 15} {incr bit} {
        set net [net_with_table $tables [last_table $bit]]
        if {$net ne ""} {
            incr clamp_reused
            dict set last_value $level $bit $net
            continue
        }
        if {$width_values eq ""} {
            set width_values [lmap flop $width_flops {register_value $flop}]
        }
        lassign [dict get $last_decode $bit] master pins
        if {$master eq ""} {
            set net [lindex $width_values 3]
        } else {
            set inputs [dict create]
            dict for {pin k} $pins {
                dict set inputs $pin [lindex $width_values $k]
            }
            set net [add_cell $master last_${level}_$bit $inputs Y]
        }
        dict set last_value $level $bit $net
    }

    # The decode is checked against its truth table
    set tables [truth_tables $width_nets 4]
    for {set bit 0} {$bit < 15} {incr bit} {
        set name [[dict get $last_value $level $bit] getName]
        if {![dict exists $tables $name] || [dict get $tables $name] != [last_table $bit]} {
            error "edge clamp: bit $bit of level $level's last texel has the wrong function"
        }
    }
}

# ============================================================================
# Clamp select of each tap
# ============================================================================
# A tap outside in exactly one coordinate and clamped takes the major face,
# keeps the coordinate in range and sets the other to 0 below the face or
# to w - 1 at w. A tap outside in both is the vertex repeat of release 1.1,
# which already gives that result, so it keeps its own D.
#   inside_u  = clamp & outside_v & !outside_u
#   inside_v  = clamp & outside_u & !outside_v
#   keep      = !(inside_u | inside_v)

set coordinate_value [dict create]
for {set tap 0} {$tap < 8} {incr tap} {
    set level [expr {$tap / 4}]
    set dy    [expr {($tap / 2) % 2}]
    set dx    [expr {$tap % 2}]

    set outside_u [register u_taps.outside_u\[[expr {2 * $level + $dx}]\]]
    set outside_v [register u_taps.outside_v\[[expr {2 * $level + $dy}]\]]
    set inside_u [add_cell $clamp_condition inside_u_$tap [dict create \
        A $clamp B [register_value $outside_v] C [register_inverted $outside_u]] Y]
    set inside_v [add_cell $clamp_condition inside_v_$tap [dict create \
        A $clamp B [register_value $outside_u] C [register_inverted $outside_v]] Y]
    set keep [add_cell $clamp_keep keep_$tap [dict create A $inside_u B $inside_v] Y]

    # Face bits, taken from the major face when either condition holds
    for {set bit 0} {$bit < 3} {incr bit} {
        set flop [register u_seam_remap.tap_face\[[expr {3 * $tap + $bit}]\]]
        set old  [pin_net $flop D]
        lappend old_d_nets $old
        set face [lindex $face_value $bit]
        [$flop findITerm D] disconnect
        set net [add_cell $clamp_triple face_${tap}_$bit [dict create \
            A1 $old A2 $keep B1 $face B2 $inside_u C1 $face C2 $inside_v] Y]
        attach [$flop findITerm D] $net
    }

    # Coordinate bits. The first tap of an axis is outside only below zero
    # and gets 0, the second only at w and gets w - 1.
    foreach axis {u v} side [list $dx $dy] inside [list $inside_u $inside_v] \
            outside [list $inside_v $inside_u] {
        set index [expr {2 * $level + $side}]
        for {set bit 0} {$bit < 15} {incr bit} {
            set key $axis.$index.$bit
            if {![dict exists $coordinate_value $key]} {
                dict set coordinate_value $key \
                    [register_value [register u_taps.tap_$axis\[[expr {15 * $index + $bit}]\]]]
            }
            set flop [register u_seam_remap.tap_$axis\[[expr {15 * $tap + $bit}]\]]
            set old  [pin_net $flop D]
            lappend old_d_nets $old
            set inputs [dict create A1 $old A2 $keep B1 [dict get $coordinate_value $key] B2 $inside]
            [$flop findITerm D] disconnect
            if {$side} {
                dict set inputs C1 [dict get $last_value $level $bit]
                dict set inputs C2 $outside
                set net [add_cell $clamp_triple ${axis}_${tap}_$bit $inputs Y]
            } else {
                set net [add_cell $clamp_pair ${axis}_${tap}_$bit $inputs Y]
            }
            attach [$flop findITerm D] $net
        }
    }
}

# ============================================================================
# Sweep
# ============================================================================
# A D net that the selects no longer read loses its driver, and so on up
# its cone. The selects read every old D net, so nothing is expected here.

proc unused {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set swept    0
set frontier $old_d_nets
while {[llength $frontier]} {
    set next {}
    foreach net [lsort -unique $frontier] {
        if {![unused $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$inst getMaster] isSequential] == 0
                    && [liberty_function [[$inst getMaster] getName]] ne ""} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
                puts "edge clamp: swept [$inst getName]"
                odb::dbInst_destroy $inst
                incr swept
            }
        }
    }
    set frontier $next
}

puts [format "edge clamp: %d cells added (%d flops), %d existing nets reused, %d cells swept" \
    [llength $clamp_added] [llength $store_flops] $clamp_reused $swept]
