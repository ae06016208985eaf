# ============================================================================
# views.tcl : tile abstract, view parasitics or one corner's timing
# ============================================================================
# One view per tool run. With several corners loaded, every timing view
# would take the slow clock-to-output, which hides hold at the block.

set view   $::env(VIEW)
set output $::env(VIEW_OUT)

# Lines of a written view, without the writer's own stamp
proc view_lines {file} {
    set channel [open $file]
    set lines   [split [string trimright [read $channel] \n] \n]
    close $channel
    return [lsearch -all -inline -not $lines "*generated-by:*"]
}

# Write a view back under a header that names its source. LEF comments
# start with #, and Liberty takes only /* */.
proc with_header {file title lines} {
    set rule [string repeat = 76]
    if {[file extension $file] eq ".lef"} {
        set header "# $rule\n# $title\n# $rule"
    } else {
        set header "/* $rule\n   $title\n   $rule */"
    }
    set channel [open $file w]
    puts $channel $header
    puts $channel [join $lines \n]
    close $channel
}

if {$view eq "rc"} {
    # ========================================================================
    # Parasitics of the timing views
    # ========================================================================
    # The views are written on the extraction that sign-off makes of the
    # routed tile: the kit's rules and via resistance, read from the DEF. The
    # final stage's own extraction reads about 10% more capacitance and puts
    # the tile's mean clock arrival 6 ps early at SS, which the block then
    # sees at every port (run V01-views-vs-flat).

    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF_IN)
    source flow/common/settings.tcl

    # The kit's script sets the via resistance that extraction reads
    source flow/common/wires.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $output
} elseif {$view eq "lef"} {
    # ========================================================================
    # Abstract
    # ========================================================================
    # Every layer that the tile draws on, M1 to M5, is closed over the whole
    # outline. The M5 straps stay the supply pins, which the block reaches
    # from M6 above.

    source flow/common/settings.tcl
    read_db $::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $output

    # The writer also closes the implant layers and lets the closed metal
    # reach past the rails at the edges. Only M1 to M5 stay, cut to the
    # outline, so that the block's wires can reach the pins on the edges.
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set top    [expr {double([$die yMax]) / $micron}]
    set right  [expr {double([$die xMax]) / $micron}]
    set metals {M1 M2 M3 M4 M5}

    # The rails and the via stacks from the rails to the M5 straps reach
    # up to 23 nm past the outline. Their shapes are kept as obstruction
    # of their own, or the block's router takes that space for its wires
    # and leaves M3 spacing faults at the tiles' lower edge. Each keeps its
    # drawn width as design rule width. Taken as part of the closed layer,
    # it would ask for wide-metal spacing, and the router's check flagged M4
    # wires 60 nm below the edge where the layout had no fault (run
    # V01-views-vs-flat).
    set beyond [dict create]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $shapes {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer ni $metals} {
                        continue
                    }
                    if {[$shape xMin] >= [$die xMin] && [$shape yMin] >= [$die yMin] &&
                        [$shape xMax] <= [$die xMax] && [$shape yMax] <= [$die yMax]} {
                        continue
                    }
                    set width [expr {double(min([$shape getDX], [$shape getDY])) / $micron}]
                    set rect  [format "     RECT  %g %g %g %g ;" \
                                   [expr {double([$shape xMin]) / $micron}] [expr {double([$shape yMin]) / $micron}] \
                                   [expr {double([$shape xMax]) / $micron}] [expr {double([$shape yMax]) / $micron}]]
                    dict set beyond $layer [format %g $width] $rect 1
                }
            }
        }
    }

    set lines  {}
    set inside 0
    set keep   1
    foreach line [view_lines $output] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {LAYER (\S+) ;} $line -> layer]} {
            set keep [expr {$layer in $metals}]
            if {!$keep} {
                continue
            }
        } elseif {$inside && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            if {!$keep} {
                continue
            }
            lappend lines [format "     RECT  %g %g %g %g ;" [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
                                                       [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
            if {[dict exists $beyond $layer]} {
                dict for {width rects} [dict get $beyond $layer] {
                    lappend lines "    LAYER $layer DESIGNRULEWIDTH $width ;"
                    lappend lines {*}[lsort [dict keys $rects]]
                }
            }
            continue
        }
        lappend lines $line
    }
    with_header $output "[file tail $output] : tile abstract, generated by flow/tile/views.tcl" $lines
} else {
    # ========================================================================
    # Timing view
    # ========================================================================
    # The constraints come without the driving cell of the inputs, since the
    # model writer would add its delay to every arc from clk.

    source flow/common/settings.tcl
    read_db $::env(STAGE_IN)
    set design [[ord::get_db_block] getName]
    set ::MODE func
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # One view serves both modes at the block, so scan_en is left free and
    # the scan ports keep their arcs. Held low, scan_out would read as a
    # constant and the links between tiles as untimed.
    unset_case_analysis [get_ports scan_en]
    source flow/common/wires.tcl
    read_spef $::env(SPEF)

    write_timing_model -library_name ${design}_$view -cell_name $design $output
    with_header $output \
        "[file tail $output] : tile timing at [string toupper $view], generated by flow/tile/views.tcl" \
        [view_lines $output]
}
