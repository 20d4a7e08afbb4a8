# Scan flops and slice pins

source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# Pins west to east: clock and controls, then the beat in bank order, results and scan.
# Beat word k feeds banks k and k+1, which stand west to east in the same order.
set pins {clk rst_n bus_valid}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend pins "bus_data\[$bit\]"
}
lappend pins res_ready res_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend pins "res_score\[$bit\]"
}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend pins "res_id\[$bit\]"
}
lappend pins credit_cand credit_req scan_en
for {set chain 0} {$chain < 8} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set named [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[lsort $pins] ne $named} {
  utl::error FLW 920 "slice ports differ from the pin plan"
}

# The east third of the south edge, on M5 tracks two apart
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {2 * $track_pitch}]
set zone_start [expr {$die_width * 2.0 / 3.0}]
set zone_end [expr {$die_width - 1.0}]
set first_track [expr {int(ceil(($zone_start - $track_offset) / $track_pitch))}]
set span [expr {($zone_end - $zone_start)}]
set needed [expr {[llength $pins] * $pin_pitch}]
if {$needed > $span} {
  utl::error FLW 921 [format "%d pins need %.1f um, the east third has %.1f um" [llength $pins] $needed $span]
}

# Centre the row of pins in the zone
set spare_tracks [expr {int(($span - $needed) / $track_pitch / 2)}]
set track [expr {$first_track + $spare_tracks}]
foreach pin $pins {
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  incr track 2
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
utl::info FLW 922 [format "Pins: %d on M5 from x = %.3f to %.3f um" [llength $pins] \
  [expr {$track_offset + ($first_track + $spare_tracks) * $track_pitch}] \
  [expr {$track_offset + ($track - 2) * $track_pitch}]]
