# Placed timing of the top in each mode: setup at the slow corner, hold at the fast one

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out $::env(TOP_TIMING_DIR)
file mkdir $out

foreach mode {func shift} {
  # The committed constraints of the mode, read afresh
  sta::clear_sta
  read_sdc constraints/ffm_top/$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement

  set report [open $out/$mode.rpt w]
  puts $report "Mode $mode, placement parasitics"
  foreach {check side} {setup max hold min} {
    puts $report [format "%s WNS %.1f ps, TNS %.1f ps" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  close $report

  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $out/$mode.rpt
  report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/$mode.rpt
  report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $out/$mode.rpt
  report_check_types -max_slew -max_capacitance -violators >> $out/$mode.rpt
  check_setup -verbose >> $out/$mode.rpt
  puts [exec head -3 $out/$mode.rpt]
}
