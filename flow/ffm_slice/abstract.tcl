# LEF abstract of the routed slice, with the reserved M6 bands open for the top's buses

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(RESULTS_DIR)/ffm_slice.lef
write_abstract_lef -bloat_occupied_layers $lef

# M6 is blocked whole by the writer. It stays blocked only between the bands and the
# supply straps, which are the slice's pins on M6.
set open {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend open [list [$box yMin] [$box yMax]]
  }
}
set bands [llength $open]
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend open [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set rects {}
set y [$die yMin]
foreach span [lsort -integer -index 0 $open] {
  lassign $span y0 y1
  if {$y0 > $y} {
    lappend rects [list [$die xMin] $y [$die xMax] $y0]
  }
  set y [expr {max($y, $y1)}]
}
if {$y < [$die yMax]} {
  lappend rects [list [$die xMin] $y [$die xMax] [$die yMax]]
}
set text "    LAYER M6 ;\n"
foreach rect $rects {
  append text "     RECT [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }] ;\n"
}

set file [open $lef]
set content [read $file]
close $file
set start [string last "\n  OBS\n" $content]
set obstructions [string range $content $start end]
if {$start < 0 || ![regsub {\n    LAYER M6 ;\n\s+RECT [^\n]+\n} $obstructions "\n$text" obstructions]} {
  utl::error FLW 991 "no M6 obstruction in $lef"
}
set content "[string range $content 0 [expr {$start - 1}]]$obstructions"
utl::info FLW 992 "Abstract: M6 blocked in [llength $rects] strips, open over $bands bands and the supply straps"

# Supply pins as the stretches of strap that the slice's own M5 straps feed. The top's IR
# analysis takes a block's current at the centre of each of its supply pin shapes, so one
# shape a strap would put the whole slice on seven points of its centre line. The slice
# draws its current into each M6 strap through the V5 vias, and each via gets the stretch
# of strap half way to its neighbours.
proc supply_segments {net y0 y1 x_first x_last} {
  set xs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] ne "M6" || [[$via getBottomLayer] getName] ne "M5"} continue
      lassign [$box getViaXY] x y
      if {$y > $y0 && $y < $y1} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  if {[llength $xs] < 2} {
    utl::error FLW 993 "[$net getName] strap at y [expr {$y0 / 2000.0}] has [llength $xs] V5 vias"
  }
  set edges [list $x_first]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    lappend edges [expr {($left + $right) / 2}]
  }
  lappend edges $x_last
  return $edges
}

set segments 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set start [string first "\n  PIN $net_name\n" $content]
  set end [string first "\n  END $net_name\n" $content $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 994 "no pin $net_name in $lef"
  }
  set pin [string range $content $start $end]
  set text ""
  foreach {line x0 y0 x1 y1} [regexp -all -inline {\n\s+RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;} $pin] {
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] left bottom right top
    set edges [supply_segments $net $bottom $top $left $right]
    foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
      append text [format "\n        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double($from) / $dbu}] $y0 [expr {double($to) / $dbu}] $y1]
      incr segments
    }
  }
  if {$text eq ""} {
    utl::error FLW 995 "pin $net_name in $lef has no RECT"
  }
  regsub -all {\n\s+RECT[^\n]+} $pin "" pin
  regsub {(\n\s+LAYER M6 ;)} $pin "\\1$text" pin
  set content "[string range $content 0 [expr {$start - 1}]]$pin[string range $content [expr {$end + 1}] end]"
}
set file [open $lef w]
puts -nonewline $file $content
close $file
utl::info FLW 996 "Abstract: supply pins given as $segments strap segments, one a V5 via"
