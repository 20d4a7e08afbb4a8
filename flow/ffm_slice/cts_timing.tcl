# Port budgets against the built tree, then setup and hold repair

# The budgets count from the mean clock arrival, which exists only now. ORFS has unset SDC_FILE
# by this stage, so the path comes as SLICE_SDC.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
log_cmd estimate_parasitics -placement

repair_timing_helper
detailed_placement
utl::info FLW 970 "Placement violations [check_placement -verbose]."
log_cmd estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
