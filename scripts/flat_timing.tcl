# ============================================================================
# flat_timing.tcl : setup and hold of the flat block, one scene
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set scene "$::env(MODE) $corner"
set reports $::env(REPORTS)
file mkdir $reports

# ============================================================================
# Parasitics
# ============================================================================
# A loaded net with no parasitics is timed as an ideal wire, so each one
# fails. Drivers of nets without loads, such as a spare tie cell, are counted
# apart.

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> \
          bare listed partial]} {
    item 0 "$scene parasitics" "annotation report not understood"
} else {
    set loaded 0
    foreach name [split [string trim $listed] \n] {
        set pin [get_pins -quiet [string trim $name]]
        if {$pin eq ""} {
            set pin [get_ports -quiet [string trim $name]]
        }
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr loaded
        }
    }
    item [expr {$loaded == 0}] "$scene parasitics" \
        "$loaded loaded nets without parasitics ([expr {$bare - $loaded}] unloaded),\
         $partial drivers in part"
}

# ============================================================================
# Setup and hold
# ============================================================================

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    item [expr {$worst >= 0.0}] "$scene $check" \
        "WNS [ps $worst] ps, TNS [ps $total] ps, $count endpoints violated"
    report_checks -path_delay $side -group_path_count 20 -format end \
        > $reports/$::env(MODE).$corner.$check.txt
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1 \
        >> $reports/$::env(MODE).$corner.$check.txt
}
