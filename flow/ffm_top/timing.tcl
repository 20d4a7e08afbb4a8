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

  # The top's own paths, without those that start or end at a slice: those wait for the
  # slice's clock-tree views
  foreach {check side} {setup max hold min} {
    set own ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      if {[string match "*u_slice*" $ends]} {
        continue
      }
      set slack [get_property $path slack]
      if {$own eq "" || $slack < $own} {
        set own $slack
      }
    }
    puts $report [format "%s WNS of the top's own paths %.1f ps" $check $own]
  }
  close $report

  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $out/$mode.rpt
  report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/$mode.rpt
  report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $out/$mode.rpt
  report_check_types -max_slew -max_capacitance -violators >> $out/$mode.rpt
  check_setup -verbose >> $out/$mode.rpt
  puts [exec head -5 $out/$mode.rpt]
}
