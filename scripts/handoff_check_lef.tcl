# Hand-off check in OpenROAD: the LEF abstract against the level's final database

set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set failures {}
set notes {}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
sta::redirect_string_begin
read_lef -library $out/$name.lef
set reported [sta::redirect_string_end]
foreach line [split $reported "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "read_lef: $line"
  }
}
set master [[ord::get_db] findMaster $name]

proc area {boxes} {
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  return $total
}

if {$master eq "NULL"} {
  lappend failures "$out/$name.lef has no macro $name"
} else {
  if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend failures [format "size %.3f x %.3f um against the die's %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
      [expr {double([$master getHeight]) / $dbu}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }

  # Pins: the database's signal ports, and both supplies on the level's top layer
  set layer [expr {$name eq "ffm_top" ? "M7" : "M6"}]
  set signals {}
  set supplies {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq $layer} {
            dict lappend supplies [$pin getName] $box
          }
        }
      }
    } else {
      lappend signals [$pin getName]
    }
  }
  set ports [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; $bterm getName }]
  if {[lsort $signals] ne [lsort $ports]} {
    lappend failures "[llength $signals] signal pins against [llength $ports] ports in the database"
  }
  foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
      lappend failures "no $net pin on $layer"
    }
  }

  # The top layer is open over the supply pins. In the slice a third of M6 is open besides,
  # for the top's wires.
  set blocked {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $layer} {
      lappend blocked $obstruction
    }
  }
  dict for {net boxes} $supplies {
    foreach box $boxes {
      foreach obstruction $blocked {
        if {[$box xMin] < [$obstruction xMax] && [$obstruction xMin] < [$box xMax] &&
            [$box yMin] < [$obstruction yMax] && [$obstruction yMin] < [$box yMax]} {
          lappend failures "$net on $layer lies under an obstruction"
          break
        }
      }
    }
  }
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set open [expr {($die_area - [area $blocked] - [area [concat {*}[dict values $supplies]]]) / $die_area}]
  if {$name eq "ffm_slice" && $open < 1.0 / 3} {
    lappend failures [format "%.1f %% of M6 open for the top's wires, less than a third" [expr {100 * $open}]]
  }
  lappend notes [format "%d signal pins, supplies on %s, %.1f %% of %s open besides them" \
    [llength $signals] $layer [expr {100 * $open}] $layer]
}

if {[llength $failures]} {
  foreach failure [lsort -unique $failures] {
    puts "FAIL handoff $name lef: $failure"
  }
  exit 1
}
puts "PASS handoff $name lef: [format "%.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]], [join $notes {; }]"
