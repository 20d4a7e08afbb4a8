# Clock arrival at the top's sinks, grouped by the clock gate ahead of them, at the slow corner
#
# Run with the ORFS 'run' target and TOP_CLOCK_STAGE (4_cts, 5_route or 6_final). The slices'
# registers count at their clk pin's arrival plus the slice's mean insertion delay.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}

# Mean slice insertion delay at the slow corner, from the slice's own record (ns)
set slice_insertion 0
set record [open [file join [file dirname $::env(TOP_SLICE_SLOW_LIB)] clock_insertion.txt]]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "slow"} {
    set slice_insertion [expr {[lindex $line 1] * 1000.0}]
  }
}
close $record

# The gate or root ahead of a clock pin, through buffers and inverters
proc clock_group {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 30} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return "port [get_full_name [get_ports -quiet -of_objects $net]]"
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match "ICG*" $master]} {
      return "gate [get_full_name $cell]"
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
  return "deep"
}

set out [open $::env(REPORTS_DIR)/${stage}_clock_groups.rpt w]
puts $out "Clock arrival at the slow corner by group (ps): count, min, mean, max; slices at clk pin + [format %.0f $slice_insertion]"
foreach pin [get_pins -hierarchical */CLK] {
  lappend sinks $pin
}
foreach pin [get_pins -hierarchical */clk] {
  lappend sinks $pin
}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match "ICG*" $master] || ![get_property $pin is_clock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$master eq "ffm_slice"} {
    set arrival [expr {$arrival + $slice_insertion}]
    set group "slice registers"
  } elseif {[string match "fakeram*" $master]} {
    set group "landing-buffer macros"
  } else {
    set group [clock_group $pin]
  }
  lappend arrivals($group) $arrival
}
foreach group [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($group)]
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $out [format "%-50s %5d %7.1f %7.1f %7.1f" $group [llength $values] [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end]]
}
close $out
puts [exec cat $::env(REPORTS_DIR)/${stage}_clock_groups.rpt]
