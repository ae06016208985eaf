# ============================================================================
# lane_report.tcl : worst setup paths split by share
# ============================================================================

# The worst setup paths, one per endpoint, each split into the launch (clock
# arrival or input delay, and the block register's clock-to-output), the
# wires, the block's cells, the tile's share (its clock-to-output or its
# setup) and the capture (period, clock arrival and uncertainty less a block
# register's setup). Slack is capture less the rest. Times in ps. Further
# arguments go to the path report, such as the scene.
proc split_paths {count file args} {
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count $count -fields {input_pins} -digits 1 {*}$args
    }
    set lines [list [format "%8s %8s %8s %8s %8s %8s  %s" slack launch wire cells tile capture endpoint]]
    set paths [regexp -all -inline -indices {Startpoint:} $text]
    set starts [lmap match $paths { lindex $match 0 }]
    lappend starts [string length $text]
    foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
        set path [string range $text $from [expr {$to - 1}]]
        lappend lines [split_path $path]
    }
    set table [join $lines \n]
    puts $table
    if {$file ne ""} {
        file mkdir [file dirname $file]
        set channel [open $file w]
        puts $channel $table
        close $channel
    }
}

proc split_path {path} {
    set launch  0.0
    set wire    0.0
    set cells   0.0
    set tile    0.0
    set capture 0.0
    set slack   0.0
    set endpoint ""
    set last_cell ""
    set side    data
    set first   1
    set opening 1
    foreach line [split $path \n] {
        if {[regexp {data arrival time} $line]} {
            set side required
            continue
        }
        if {[regexp {^\s*([-\d.]+)\s+slack} $line -> value]} {
            set slack $value
            continue
        }
        if {$side eq "required"} {
            if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+library setup time} $line -> incr]
                && $last_cell eq "ta_tile"} {
                set tile [expr {$tile - $incr}]
                continue
            }
            if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+(clock|library|clock reconvergence|clock uncertainty)} $line -> incr]} {
                set capture [expr {$capture + $incr}]
            }
            continue
        }
        if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+[\^v]?\s*(clock network delay|input external delay)} $line -> incr]} {
            set launch [expr {$launch + $incr}]
            continue
        }
        if {![regexp {^\s*([-\d.]+)\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> incr pin cell]} {
            continue
        }
        set endpoint  $pin
        set last_cell $cell
        if {$first} {
            set first 0
            continue
        }
        set direction [get_property [get_pins $pin] direction]
        if {$direction eq "input"} {
            set wire [expr {$wire + $incr}]
        } elseif {$cell eq "ta_tile"} {
            set tile [expr {$tile + $incr}]
        } elseif {$opening} {
            set launch [expr {$launch + $incr}]
        } else {
            set cells [expr {$cells + $incr}]
        }
        set opening 0
    }
    return [format "%8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
        $slack $launch $wire $cells $tile $capture $endpoint]
}
