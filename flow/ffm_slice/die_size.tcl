# Die size from the synthesized area, before the floorplan is made

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro area, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps and repair buffers grow the cell area by a factor measured on earlier runs.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set growth $::env(SLICE_AREA_GROWTH)
set placed_area [expr {$cell_area * $growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

# A 2:1 die around a core of whole row pairs, inside a margin of four rows. The core is then
# 2h + 2m wide for a height h, so h comes from 2h^2 + 2mh = core area.
set row_height 0.27
set margin [expr {4 * $row_height}]
set core_height [expr {(sqrt(4 * $margin * $margin + 8 * $core_area) - 2 * $margin) / 4}]
set row_pairs [expr {round($core_height / (2 * $row_height))}]
set core_height [expr {$row_pairs * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

# The bank row must fit: eight pairs of banks, each pair around a 6 um pin channel
set bank_row [expr {8 * (2 * 8.36 + 6.0)}]
if {$core_width < $bank_row + 2.0} {
  utl::error FLW 901 "core width [format %.2f $core_width] um leaves no room for the bank row ([format %.2f $bank_row] um)"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

puts "Slice size"
puts [format "  cells %.1f um2 with scan flops (%d flops), growth %.2f" $cell_area $flop_count $growth]
puts [format "  macros %.1f um2 (%d)" $macro_area $macro_count]
puts [format "  core %.3f x %.3f um = %.1f um2, utilization %.1f %% expected" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts [format "  die %.3f x %.3f um" $die_width $die_height]
