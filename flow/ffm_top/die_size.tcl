# Die size from the slice abstract: two rows of two slices around the spine

set db [ord::get_db]
set slice [$db findMaster ffm_slice]
if {$slice eq "NULL"} {
  utl::error FLW 920 "no ffm_slice abstract is loaded"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

set die_width [expr {2 * $::env(TOP_EDGE_X) + 2 * $slice_width + $::env(TOP_CHANNEL)}]
set die_height [expr {2 * $::env(TOP_EDGE_Y) + 2 * $slice_height + $::env(TOP_SPINE)}]

# Rows start one row in from the die; those beside the slices are cut later.
set row_height 0.27
set site_width 0.054
set core_x [expr {5 * $site_width}]
set core_y $row_height
set core_rows [expr {int(($die_height - 2 * $core_y) / $row_height)}]
set core_sites [expr {int(($die_width - 2 * $core_x) / $site_width)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_sites * $site_width}] [expr {$core_y + $core_rows * $row_height}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

puts "Top size"
puts [format "  slice %.3f x %.3f um" $slice_width $slice_height]
puts [format "  die %.3f x %.3f um, core %s" $die_width $die_height $::env(CORE_AREA)]
