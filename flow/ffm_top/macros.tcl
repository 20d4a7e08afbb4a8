# Slices in two rows around the spine, landing-buffer macros at the spine's ends

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  puts [format "  %-44s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Slices, in name order: north-west, north-east, south-west, south-east.
# Each slice has its pins in the east third of its south edge, so these
# orientations bring all four pin rows to the middle of the spine.
set slices [instances_of ffm_slice]
if {[llength $slices] != 4} {
  utl::error FLW 921 "expected four ffm_slice instances, found [llength $slices]"
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
set west_x $::env(TOP_EDGE_X)
set east_x [expr {$west_x + $slice_width + $::env(TOP_CHANNEL)}]
set south_y $::env(TOP_EDGE_Y)
set north_y [expr {$south_y + $slice_height + $::env(TOP_SPINE)}]
set spine_bottom [expr {$south_y + $slice_height}]

puts "Slices"
lassign $slices north_west north_east south_west south_east
place $north_west $west_x $north_y R0
place $north_east $east_x $north_y MY
place $south_west $west_x $south_y MX
place $south_east $east_x $south_y R180

# Landing buffer: bits 255:0 (u_west) at the west end and 511:256 (u_east) at
# the east end. The even and odd bank of each half face each other across a
# channel, with their pins on the channel and no macro in front of slice pins.
set rams [instances_of fakeram7_64x256]
if {[llength $rams] != 4} {
  utl::error FLW 922 "expected four fakeram7_64x256 instances, found [llength $rams]"
}
lassign [size_of [lindex $rams 0]] ram_width ram_height

# Macro pins sit on a 48 nm pitch in M4, so the rows start on that grid.
set ram_y [expr {$spine_bottom + ($::env(TOP_SPINE) - $ram_height) / 2.0}]
set ram_y [expr {round($ram_y / 0.048) * 0.048}]
set site 0.054
set pair_width [expr {2 * $ram_width + $::env(TOP_RAM_CHANNEL)}]
set pair_x(west) $::env(TOP_RAM_EDGE)
set pair_x(east) [expr {$die_width - $::env(TOP_RAM_EDGE) - $pair_width}]

puts "Landing buffer"
foreach half {west east} {
  foreach inst $rams {
    set name [$inst getName]
    if {![string match "*u_${half}*" $name]} continue
    if {[string match "*u_bank0*" $name]} {
      set x $pair_x($half)
      set orientation MY
    } else {
      set x [expr {$pair_x($half) + $ram_width + $::env(TOP_RAM_CHANNEL)}]
      set orientation R0
    }
    set x [expr {round($x / $site) * $site}]
    place $inst $x $ram_y $orientation
  }
}

foreach inst [concat $slices $rams] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    utl::error FLW 923 "[$inst getName] was not placed"
  }
}
