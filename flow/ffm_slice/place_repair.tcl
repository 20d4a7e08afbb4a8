# Setup repair on the legal placement, then legalize again

log_cmd estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations [check_placement -verbose]."
log_cmd estimate_parasitics -placement

# Timing at the slow corner
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1
report_wns -digits 1
