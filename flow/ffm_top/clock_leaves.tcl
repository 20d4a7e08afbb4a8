# Leaf clusters of the top's local trees, regrouped by place
#
# The tree builder clusters the sinks of a tree by capacitance alone. Below the large
# clock gates, whose registers lie along the whole spine, that gave leaves of 24
# registers over 160 um of wire and clock slews of 80 ps at SS. Each tree whose widest
# leaf spans more than leaf_span um has its sinks dealt out again to the same leaf
# buffers, nearest first with a cap on each, and the buffers move to their new sinks.
# Every leaf of a tree is at the same depth, so the regrouping leaves the tree's depth
# as it was and changes only the wires at its ends. The tree builder's dummy loads stay on
# the leaves where it put them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {40 * $dbu}]

proc leaves_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaves_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Tree root above a leaf buffer: the first net up the tree that a tap buffer or a clock gate drives
proc leaves_root {buffer} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [[$buffer findITerm A] getNet]
    set driver [leaves_driver $net]
    if {$driver eq "" || [string match "clk_tap_*" [$driver getName]] || \
        [string match "ICG*" [[$driver getMaster] getName]] || ![string match "clkbuf_*" [$driver getName]]} {
      return [$net getName]
    }
    set buffer $driver
  }
  return ""
}

# Leaves of each tree: nets from a tree buffer to register clock pins only
set trees [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [leaves_driver $net]
  if {$driver eq "" || ![string match "clkbuf_*" [$driver getName]]} continue
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match "SDFH*" $master]} {
      lappend sinks $iterm
    } elseif {![string match "CKINVDC*" $master]} {
      incr other
    }
  }
  if {![llength $sinks] || $other} continue
  set root [leaves_root $driver]
  if {$root ne ""} {
    dict lappend trees $root [list $driver $net $sinks]
  }
}

dict for {root leaves} $trees {
  if {[llength $leaves] < 2} continue
  set widest 0
  set sinks {}
  foreach leaf $leaves {
    set widest [expr {max($widest, [leaves_span [lindex $leaf 2]])}]
    lappend sinks {*}[lindex $leaf 2]
  }
  if {$widest <= $leaf_span} continue

  # Deal the sinks out nearest first, a leaf taking at most a little over its share
  set count [llength $leaves]
  set cap [expr {int(ceil(1.15 * [llength $sinks] / $count))}]
  set centres [lmap leaf $leaves { [lindex $leaf 0] getLocation }]
  for {set round 0} {$round < 4} {incr round} {
    set pairs {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $sink $index]
        incr index
      }
    }
    set taken [dict create]
    set members [lrepeat $count {}]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance sink index
      if {[dict exists $taken $sink] || [llength [lindex $members $index]] >= $cap} continue
      dict set taken $sink 1
      lset members $index [concat [lindex $members $index] [list $sink]]
    }
    set centres {}
    foreach group $members centre_old [lmap leaf $leaves { [lindex $leaf 0] getLocation }] {
      if {![llength $group]} {
        lappend centres $centre_old
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }

  # Taken only where the widest leaf narrows and no leaf is left without sinks
  set after 0
  foreach group $members {
    if {![llength $group]} {
      set after $widest
      break
    }
    set after [expr {max($after, [leaves_span $group])}]
  }
  utl::info FLW 1220 [format "Clock leaves below %s: %d leaves, %d sinks, widest leaf %.1f um, regrouped %.1f um%s" \
    $root $count [llength $sinks] [expr {double($widest) / $dbu}] [expr {double($after) / $dbu}] \
    [expr {$after < $widest ? "" : ", kept as built"}]]
  if {$after >= $widest} continue
  foreach leaf $leaves group $members centre $centres {
    lassign $leaf buffer net
    foreach sink $group {
      if {[$sink getNet] ne $net} {
        $sink disconnect
        $sink connect $net
      }
    }
    $buffer setLocation {*}$centre
  }
}
