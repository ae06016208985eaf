# ============================================================================
# report.tcl : area, slack and paths of a stage by mode
# ============================================================================

source flow/common/open.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_design_area                                                    > $report
report_worst_slack -max -digits 1                                    >> $report
report_tns -digits 1                                                 >> $report
report_worst_slack -min -digits 1                                    >> $report
report_tns -min -digits 1                                            >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end       >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1    >> $report
report_checks -path_delay min -digits 1                              >> $report
check_setup -verbose                                                 >> $report
