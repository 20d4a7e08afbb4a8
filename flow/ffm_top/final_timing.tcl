# Timing on the extracted parasitics, annotated at each corner

# The stock report reads the SPEF once, which leaves the fast corner on other parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
