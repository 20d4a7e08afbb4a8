# Banks in one row along the north edge, as eight pairs facing a shared pin channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set site_width [expr {round(0.054 * $dbu)}]

# Banks in bank order: sorted by the indices in their instance paths, which name the pair and
# the side of the pair (g_pair[p].g_bank[s] is bank 2p + s)
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] { set index }]
  if {![llength $indices]} {
    utl::error FLW 930 "bank [$inst getName] has no index in its name"
  }
  lappend banks [list [join [lmap index $indices { format %04d $index }] .] $inst]
}
set banks [lsort -index 0 $banks]
if {[llength $banks] != 16 || [llength [lsort -unique -index 0 $banks]] != 16} {
  utl::error FLW 931 "expected 16 banks with distinct indices, found [lmap bank $banks { lindex $bank 0 }]"
}
utl::info FLW 933 "Banks west to east: [lmap bank $banks { [lindex $bank 1] getName }]"

set master [[lindex $banks 0 1] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]
set channel [expr {round(6.0 * $dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]

# Pairs stand back to back, since their outer edges carry no pins. The width left over is split
# between both ends of the row, on the site grid.
set spare [expr {$core_x1 - $core_x0 - 8 * $pair_width}]
set end_gap [expr {$spare / 2 / $site_width * $site_width}]

# The bank tops meet the core's north edge, less what puts every bank pin on an M4 track
# (tracks every 0.048 um from 0.012, pins at 0.060 + 0.528 k in the bank).
set m4_pitch [expr {round(0.048 * $dbu)}]
set bank_y [expr {($core_y1 - $bank_height) / $m4_pitch * $m4_pitch}]

set channels {}
for {set pair 0} {$pair < 8} {incr pair} {
  set left_x [expr {$core_x0 + $end_gap + $pair * $pair_width}]
  set right_x [expr {$left_x + $bank_width + $channel}]
  set left [lindex $banks [expr {2 * $pair}] 1]
  set right [lindex $banks [expr {2 * $pair + 1}] 1]

  # Mirrored about its own axis, the left bank shows its pins on its east edge.
  $left setOrient MY
  $left setLocation $left_x $bank_y
  $left setPlacementStatus FIRM
  $right setOrient R0
  $right setLocation $right_x $bank_y
  $right setPlacementStatus FIRM
  lappend channels [list [expr {$left_x + $bank_width}] $right_x]
}

# Keep-outs in the bank row. Global placement leaves the pin channels empty, but legalization and
# repair may use them (hold buffers on the bank inputs). The rest of the row takes no cell, and a
# strip under the banks keeps the logic band off their edges. The edges lie on row boundaries, so
# that no row is half blocked.
set row_height [expr {round(0.27 * $dbu)}]
set row_top [expr {$core_y0 + int(ceil(double($bank_y - $core_y0) / $row_height)) * $row_height}]
set strip_y0 [expr {$row_top - 5 * $row_height}]
set edges [list $core_x0]
foreach pin_channel $channels {
  lassign $pin_channel x0 x1
  set blockage [odb::dbBlockage_create $block $x0 $row_top $x1 $core_y1]
  $blockage setSoft
  lappend edges $x0 $x1
}
lappend edges $core_x1
foreach {x0 x1} $edges {
  odb::dbBlockage_create $block $x0 $row_top $x1 $core_y1
}
odb::dbBlockage_create $block $core_x0 $strip_y0 $core_x1 $row_top

utl::info FLW 932 [format "Banks: row from x = %.3f um at y = %.3f um" \
  [expr {double($core_x0 + $end_gap) / $dbu}] [expr {double($bank_y) / $dbu}]]
