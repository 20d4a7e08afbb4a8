# Hand-off: LEF abstract of the routed top, with its M7 supply straps as pins

set name $::env(DESIGN_NAME)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(HANDOFF_OUT)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

proc microns {box} {
  lmap value $box { format %.3f [expr {double($value) / $::dbu}] }
}

# The grid gives its supply pins only as stubs at the die edge. The chip's M8 straps reach the
# block through vias onto the M7 straps, so the whole straps become the pins, and M7 is blocked
# everywhere else.
set straps {}
foreach net {VDD VSS} {
  set port "    PORT\n      LAYER M7 ;\n"
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      lappend straps $box
      append port "        RECT  [microns $box] ;\n"
    }
  }
  append port "    END\n"
  set ports($net) $port
}

# M7 blockage: in each column between strap edges, what no strap covers
set edges [list [$die xMin] [$die xMax]]
foreach box $straps {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
set rects {}
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set spans {}
  foreach box $straps {
    lassign $box left bottom right top
    if {$left <= $x0 && $right >= $x1} {
      lappend spans [list $bottom $top]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 > $y} {
      lappend rects [list $x0 $y $x1 $y0]
    }
    set y [expr {max($y, $y1)}]
  }
  if {$y < [$die yMax]} {
    lappend rects [list $x0 $y $x1 [$die yMax]]
  }
}
set blockage "    LAYER M7 ;\n"
foreach rect $rects {
  append blockage "     RECT  [microns $rect] ;\n"
}

set file [open $lef]
set content [read $file]
close $file
foreach net {VDD VSS} {
  set start [string first "\n  PIN $net\n" $content]
  set port [string first "\n    PORT\n" $content $start]
  set end [string first "\n  END $net\n" $content $start]
  if {$start < 0 || $port < 0 || $end < $port} {
    utl::error FLW 975 "no PIN $net with a PORT in $lef"
  }
  set content "[string range $content 0 $port]$ports($net)[string range $content [expr {$end + 1}] end]"
}
set start [string last "\n  OBS\n" $content]
set obstructions [string range $content $start end]
if {$start < 0 || ![regsub {\n    LAYER M7 ;\n\s+RECT [^\n]+\n} $obstructions "\n$blockage" obstructions]} {
  utl::error FLW 976 "no M7 obstruction in $lef"
}
set file [open $lef w]
puts -nonewline $file "[string range $content 0 [expr {$start - 1}]]$obstructions"
close $file
utl::info FLW 977 "Abstract: [llength $straps] M7 supply straps as pins, M7 blocked in [llength $rects] strips"
