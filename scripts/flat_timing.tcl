# Flat timing of ffm_top with the four slices' own netlists, one corner a session

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

source scripts/flat_timing_libraries.tcl

# Netlists, linked flat
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design ffm_top

set leaf_count 0
foreach slice $slices {
  set cells [get_cells -quiet $slice/*]
  if {[llength $cells] == 0} {
    error "$slice has no cells below it: the slice netlist did not link"
  }
  incr leaf_count [llength $cells]
}

# Parasitics of the top, and one slice SPEF under each instance
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set parasitics "SPEF"
  set ::clock_tree_built 1
} else {
  set parasitics "none (placed netlists, ideal clocks)"
}

# The SDC sources its neighbours by relative path, so the session runs from the repository root.
read_sdc $::env(FLAT_SDC)
if {$top_spef ne ""} {
  set_propagated_clock [all_clocks]
}

# Reports
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

set report [open $out/$corner.rpt w]
puts $report "Flat ffm_top at the $corner corner, $check, parasitics: $parasitics"
puts $report "constraints: $::env(FLAT_SDC)"
puts $report [format "%s WNS %.1f ps, TNS %.1f ps, %d cells in the slices" $check $worst $total $leaf_count]
close $report
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end >> $out/$corner.rpt
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/$corner.rpt
report_checks -path_delay $side -through [get_pins u_slice*/*] -group_path_count 5 -digits 1 >> $out/$corner.rpt
check_setup -verbose >> $out/$corner.rpt

# Drivers without parasitics; tie cells and ports that drive nothing are among them.
if {$top_spef ne ""} {
  report_parasitic_annotation -report_unannotated > $out/$corner.annotation
  set annotation [open $out/$corner.annotation]
  regexp {Found (\d+) unannotated} [read $annotation] -> unannotated
  close $annotation
  set parasitics "SPEF, $unannotated drivers unannotated"
}

# scan_en at every endpoint and into the slices, whose views hold it low
set scan_enable none
set scan_enable_slices none
if {$::env(FLAT_MODE) eq "shift"} {
  set scan_paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
  if {[llength $scan_paths] > 0} {
    set scan_enable [format "%.1f" [sta::time_sta_ui [[lindex $scan_paths 0] slack]]]
  }
  set scan_paths [find_timing_paths -from [get_ports scan_en] -through [get_pins u_slice*/scan_en] \
    -path_delay $side -group_path_count 1]
  if {[llength $scan_paths] > 0} {
    set scan_enable_slices [format "%.1f" [sta::time_sta_ui [[lindex $scan_paths 0] slack]]]
  }
  report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 4 -endpoint_path_count 1 \
    -digits 1 >> $out/$corner.rpt
  report_checks -from [get_ports scan_en] -through [get_pins u_slice*/scan_en] -path_delay $side \
    -group_path_count 4 -endpoint_path_count 1 -digits 1 >> $out/$corner.rpt
}

set result [open $out/$corner.result w]
puts $result [format "RESULT %s %s %.1f %.1f %s %s %s" $corner $check $worst $total [string map {" " _} $parasitics] \
  $scan_enable $scan_enable_slices]
close $result
