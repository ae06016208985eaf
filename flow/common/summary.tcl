# ============================================================================
# summary.tcl : slack, limits and area of a finished level
# ============================================================================
# Sourced at the end of a final stage, which names the report.

# Netlist readers take an instance and a net of one name for one
# identifier, so such a pair stops the stage
set clashes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[ord::get_db_block] findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes]} {
    error "[llength $clashes] instances share their names with nets: [lrange $clashes 0 9]"
}

report_worst_slack -max -digits 1                                    >> $report
report_tns -digits 1                                                 >> $report
report_worst_slack -min -digits 1                                    >> $report
report_tns -min -digits 1                                            >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -fields {cap slew fanout} -digits 1    >> $report
report_checks -path_delay min -fields {cap slew fanout} -digits 1    >> $report

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
