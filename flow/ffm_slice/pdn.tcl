# Power grid of the slice, and the M6 bands left open for the top's buses

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 pattern: a VDD and VSS strap pair at both core edges and between every two bands.
# The bands hold a third of the M6 tracks, split so that no cell is more than half a
# period from an M6 strap of each supply.
set bands $::env(SLICE_M6_BANDS)
set m6_pitch 0.064
set m6_offset 0.016
set strap_width 0.544
set strap_spacing 0.32
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set period [expr {($core_y1 - $core_y0 - $pair_height) / $bands}]
set period [expr {floor($period / $m6_pitch) * $m6_pitch}]

set all_tracks [expr {int(($die_height - $m6_offset) / $m6_pitch) + 1}]
set band_tracks [expr {int(ceil($all_tracks / 3.0 / $bands))}]
set band_height [expr {$band_tracks * $m6_pitch}]
if {$band_height > $period - $pair_height - 2.0} {
  utl::error FLW 940 "M6 bands of [format %.2f $band_height] um leave too little room between straps"
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 2.7 um: a clock gate draws its current through the rails between two straps,
# and at 5.4 um one such spot came to 1.5 % of drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $period -offset 0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks: M5 straps across their M4 supply bars, joined to the core grid's M6
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.216 -pitch 2.0 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# M6 bands, centred between strap pairs and aligned to the tracks. The flow runs pdngen after this.
set m6 [$tech findLayer M6]
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set reserved 0
for {set band 0} {$band < $bands} {incr band} {
  set centre [expr {$core_y0 + $band * $period + ($period + $pair_height) / 2.0}]
  set first [expr {int(round(($centre - $band_height / 2.0 - $m6_offset) / $m6_pitch))}]
  set y0 [expr {$m6_offset + $first * $m6_pitch - $m6_pitch / 2.0}]
  set y1 [expr {$y0 + $band_height}]
  odb::dbObstruction_create $block $m6 $die_x0 [expr {round($y0 * $dbu)}] $die_x1 [expr {round($y1 * $dbu)}]
  incr reserved $band_tracks
  utl::info FLW 941 [format "M6 band %d: y %.3f to %.3f um, %d tracks" $band $y0 $y1 $band_tracks]
}
utl::info FLW 942 [format "M6 reserved: %d of %d tracks (%.1f %%), strap period %.3f um" \
  $reserved $all_tracks [expr {100.0 * $reserved / $all_tracks}] $period]
