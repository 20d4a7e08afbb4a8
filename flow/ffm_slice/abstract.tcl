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
set file [open $lef w]
puts -nonewline $file "[string range $content 0 [expr {$start - 1}]]$obstructions"
close $file
utl::info FLW 992 "Abstract: M6 blocked in [llength $rects] strips, open over $bands bands and the supply straps"
