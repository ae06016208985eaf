# ============================================================================
# summary.tcl : slack, limits and area of a finished level
# ============================================================================
# Sourced at the end of a final stage, which names the report.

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
