# Scan chains reordered by clock leaf after the clock tree, before hold repair

proc scan_reorder_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc scan_reorder_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc scan_reorder_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_reorder_port_pattern {name} {
  return "^$name\(\\\[\\d+\\\]\)?\$"
}

proc scan_reorder_point {object} {
  if {[string match *dbBTerm* $object]} {
    set object [lindex [$object getBPins] 0]
  }
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_reorder_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc scan_reorder_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# Chain pins that a net reaches through buffers: SI pins, macro scan inputs and scan output
# ports. A port is taken at the input of the buffers that serve it alone, so that it keeps
# its output buffer when the chain's last flop changes. Each entry is {kind pin target}.
proc scan_reorder_receivers {start} {
  set found {}
  set pending [list [list $start ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net entry
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp $::scan_reorder_out_pattern [$bterm getName]]} {
        lappend found [list port [expr {$entry ne "" && ![llength $loads] ? $entry : $bterm}] $bterm]
      }
    }
    set alone [expr {[llength $loads] == 1 && ![llength [$net getBTerms]] && $entry ne ""}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[scan_reorder_is_flop $inst]} {
        if {$pin eq "SI"} {
          lappend found [list flop $iterm $iterm]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        if {[regexp $::scan_reorder_in_pattern $pin]} {
          lappend found [list macro $iterm $iterm]
        }
      } elseif {[scan_reorder_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$alone ? $entry : $iterm}]]
          }
        }
      }
    }
  }
  return $found
}

# One segment from a head net to the next macro or port. A driver's out net is the net that
# holds the pin after it, behind any buffers on the way.
proc scan_reorder_trace {head_net label limit} {
  set net $head_net
  set flops {}
  set out_nets {}
  set seen {}
  while {1} {
    set where [expr {[llength $flops] ? [[lindex $flops end] getName] : $label}]
    if {$net eq "NULL"} {
      utl::error FLW 1101 "Scan chain from $label breaks after $where, which drives no net"
    }
    set receivers [scan_reorder_receivers $net]
    if {[llength $receivers] != 1} {
      set names [lmap receiver $receivers { scan_reorder_name [lindex $receiver 2] }]
      utl::error FLW 1102 "Scan chain from $label [expr {[llength $receivers] ? "forks" : "breaks"}]\
        after $where ([llength $flops] flops): net [$net getName] reaches [llength $receivers] chain pins\
        ([join $names {, }])"
    }
    lassign [lindex $receivers 0] kind pin target
    lappend out_nets [$pin getNet]
    if {$kind ne "flop"} {
      return [list $flops $kind $pin $target $out_nets]
    }
    set flop [$pin getInst]
    if {[dict exists $seen $flop] || [llength $flops] > $limit} {
      utl::error FLW 1103 "Scan chain from $label loops at [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Clock port above a clock net, through buffers, inverters and clock gates. Every net on the
# way gets its parent net in ::scan_reorder_parent and its port in ::scan_reorder_root.
proc scan_reorder_clock_root {net} {
  set path {}
  while {![dict exists $::scan_reorder_root [$net getName]]} {
    if {[llength [$net getBTerms]]} {
      dict set ::scan_reorder_root [$net getName] [[lindex [$net getBTerms] 0] getName]
      break
    }
    set parent ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
    if {$parent eq "" || [llength $path] > 64} {
      dict set ::scan_reorder_root [$net getName] ""
      break
    }
    dict set ::scan_reorder_parent [$net getName] [$parent getName]
    lappend path $net
    set net $parent
  }
  set root [dict get $::scan_reorder_root [$net getName]]
  foreach net $path {
    dict set ::scan_reorder_root [$net getName] $root
  }
  return $root
}

# Order of items {first last payload} from an entry point to an exit point: the item nearest
# the entry goes first, the one nearest the exit last, and the rest nearest first between them.
proc scan_reorder_path {items entry exit} {
  if {[llength $items] < 2} {
    return [lmap item $items { lindex $item 2 }]
  }
  set ordered {}
  set tail {}
  foreach target [list $entry $exit] end {0 1} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [scan_reorder_distance $target [lindex $item $end]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$end} {
      set tail [lindex $items $best 2]
    } else {
      lappend ordered [lindex $items $best 2]
      set point [lindex $items $best 1]
    }
    set items [lreplace $items $best $best]
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [scan_reorder_distance $point [lindex $item 0]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend ordered [lindex $items $best 2]
    set point [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  lappend ordered $tail
  return $ordered
}

# Clock subtrees of a set of units: units by leaf net, child nets by net, and the centre of
# the flops on each net (key net:own) and under it (key net). Returns the root net.
proc scan_reorder_tree {units} {
  set ::scan_reorder_units {}
  set ::scan_reorder_children {}
  set sums {}
  foreach unit $units {
    set net [scan_reorder_leaf [lindex $unit 0]]
    dict lappend ::scan_reorder_units $net $unit
    set keys [list $net:own $net]
    while {[dict exists $::scan_reorder_parent $net]} {
      set parent [dict get $::scan_reorder_parent $net]
      if {![dict exists $::scan_reorder_children $parent] || \
          $net ni [dict get $::scan_reorder_children $parent]} {
        dict lappend ::scan_reorder_children $parent $net
      }
      lappend keys $parent
      set net $parent
    }
    foreach flop $unit {
      lassign [dict get $::scan_reorder_location $flop] x y
      foreach key $keys {
        if {![dict exists $sums $key]} {
          dict set sums $key {0 0 0}
        }
        lassign [dict get $sums $key] count sum_x sum_y
        dict set sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      }
    }
  }
  set ::scan_reorder_centre {}
  dict for {key sum} $sums {
    lassign $sum count sum_x sum_y
    dict set ::scan_reorder_centre $key [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $net
}

# Units of a clock subtree, leaf by leaf, from an entry point to an exit point. The flops on
# a net form one group and each subtree below it another. Each group runs from where the
# chain stands towards the next group, and the last one towards the exit.
proc scan_reorder_visit {net entry exit} {
  set groups {}
  if {[dict exists $::scan_reorder_units $net]} {
    set centre [dict get $::scan_reorder_centre $net:own]
    lappend groups [list $centre $centre [list own $net $centre]]
  }
  if {[dict exists $::scan_reorder_children $net]} {
    foreach child [dict get $::scan_reorder_children $net] {
      set centre [dict get $::scan_reorder_centre $child]
      lappend groups [list $centre $centre [list tree $child $centre]]
    }
  }
  set groups [scan_reorder_path $groups $entry $exit]
  set point $entry
  set result {}
  foreach group $groups next [lrange $groups 1 end] {
    lassign $group kind name
    set target [expr {$next eq "" ? $exit : [lindex $next 2]}]
    if {$kind eq "tree"} {
      lassign [scan_reorder_visit $name $point $target] units point
      lappend result {*}$units
      continue
    }
    set units [scan_reorder_leaf_path [dict get $::scan_reorder_units $name] $point $target]
    lappend result {*}$units
    set point [dict get $::scan_reorder_location [lindex $units end end]]
  }
  return [list $result $point]
}

proc scan_reorder_centre_of {units} {
  set sum_x 0
  set sum_y 0
  set flops [concat {*}$units]
  foreach flop $flops {
    lassign [dict get $::scan_reorder_location $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

proc scan_reorder_leaf_path {units entry exit} {
  set items {}
  foreach unit $units {
    lappend items [list [dict get $::scan_reorder_location [lindex $unit 0]] \
      [dict get $::scan_reorder_location [lindex $unit end]] $unit]
  }
  scan_reorder_path $items $entry $exit
}

# A piece from its head to its tail. The leaf with the flop nearest the head goes first and
# the leaf with the flop nearest the tail last, and the rest follows the tree between them.
proc scan_reorder_piece {units head tail} {
  if {![llength $units]} {
    return {}
  }
  set leaves {}
  foreach unit $units {
    dict lappend leaves [scan_reorder_leaf [lindex $unit 0]] $unit
  }
  set ends {}
  foreach point [list $head $tail] end {0 end} {
    set best ""
    dict for {leaf members} $leaves {
      if {$leaf in $ends} {
        continue
      }
      foreach unit $members {
        set distance [scan_reorder_distance $point [dict get $::scan_reorder_location [lindex $unit $end]]]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
    }
    if {$best ne ""} {
      lappend ends $nearest
    }
  }
  lassign $ends first last
  set middle {}
  dict for {leaf members} $leaves {
    if {$leaf ni $ends} {
      lappend middle {*}$members
    }
  }
  set last_centre [expr {$last eq "" ? $tail : [scan_reorder_centre_of [dict get $leaves $last]]}]

  set towards [expr {[llength $middle] ? [scan_reorder_centre_of $middle] : $last_centre}]
  set result [scan_reorder_leaf_path [dict get $leaves $first] $head $towards]
  set point [dict get $::scan_reorder_location [lindex $result end end]]
  if {[llength $middle]} {
    lassign [scan_reorder_visit [scan_reorder_tree $middle] $point $last_centre] members point
    lappend result {*}$members
  }
  if {$last ne ""} {
    lappend result {*}[scan_reorder_leaf_path [dict get $leaves $last] $point $tail]
  }
  return $result
}

# Cheapest assignment of rows to columns, by branch and bound over permutations
proc scan_reorder_assign {costs row taken total best_var choice_var current} {
  upvar $best_var best $choice_var choice
  set count [llength $costs]
  if {$row == $count} {
    set best $total
    set choice $current
    return
  }
  for {set column 0} {$column < $count} {incr column} {
    if {[lindex $taken $column]} {
      continue
    }
    set sum [expr {$total + [lindex $costs $row $column]}]
    if {$best ne "" && $sum >= $best} {
      continue
    }
    scan_reorder_assign $costs [expr {$row + 1}] [lreplace $taken $column $column 1] $sum best choice \
      [concat $current $column]
  }
}

proc scan_reorder_crossings {flops} {
  set count 0
  set previous ""
  foreach flop $flops {
    set leaf [scan_reorder_leaf $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

set block [ord::get_db_block]
set ::scan_reorder_in_name [scan_reorder_setting SCAN_IN_PORT scan_in]
set ::scan_reorder_out_name [scan_reorder_setting SCAN_OUT_PORT scan_out]
set ::scan_reorder_in_pattern [scan_reorder_port_pattern $::scan_reorder_in_name]
set ::scan_reorder_out_pattern [scan_reorder_port_pattern $::scan_reorder_out_name]

# Segment heads: scan input ports and the scan outputs of hard macros
set heads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp $::scan_reorder_in_pattern [$bterm getName]]} {
    lappend heads [list port [$bterm getName] [$bterm getNet]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [regexp $::scan_reorder_out_pattern [[$iterm getMTerm] getName]]} {
      lappend heads [list macro [scan_reorder_name $iterm] [$iterm getNet]]
    }
  }
}
if {![llength $heads]} {
  utl::error FLW 1104 "No scan input port $::scan_reorder_in_name and no macro scan output"
}

# Existing segments
set flop_count 0
foreach inst [$block getInsts] {
  if {[scan_reorder_is_flop $inst]} {
    incr flop_count
  }
}
set segments {}
set segment_of_head {}
set segment_of_flop {}
set tails {}
foreach head $heads {
  lassign $head head_kind label head_net
  lassign [scan_reorder_trace $head_net $label $flop_count] flops tail_kind tail_pin tail out_nets
  set tail_label [scan_reorder_name $tail]
  if {[dict exists $tails $tail_label]} {
    utl::error FLW 1105 "Scan segments from [dict get $tails $tail_label] and $label both end at $tail_label"
  }
  dict set tails $tail_label $label
  foreach flop $flops {
    if {[dict exists $segment_of_flop $flop]} {
      utl::error FLW 1106 "[$flop getName] is on the segments from\
        [dict get [lindex $segments [dict get $segment_of_flop $flop]] label] and $label"
    }
    dict set segment_of_flop $flop [llength $segments]
  }
  dict set segment_of_head $label [llength $segments]
  lappend segments [dict create label $label head_kind $head_kind head_net $head_net tail_kind $tail_kind \
    tail $tail tail_label $tail_label tail_pin $tail_pin flops $flops order $flops out_nets $out_nets]
}
if {[dict size $segment_of_flop] != $flop_count} {
  utl::error FLW 1107 "[expr {$flop_count - [dict size $segment_of_flop]}] of $flop_count scan flops are\
    on no segment from a scan input or a macro scan output"
}

# Chains: from each scan input port through the macros to a scan output port
set chains {}
set on_chain {}
foreach head $heads {
  lassign $head head_kind label
  if {$head_kind ne "port"} {
    continue
  }
  set number 0
  regexp {\[(\d+)\]$} $label -> number
  set path {}
  set index [dict get $segment_of_head $label]
  while {1} {
    if {[dict exists $on_chain $index]} {
      utl::error FLW 1108 "Scan chain $number runs into the segment from\
        [dict get [lindex $segments $index] label] a second time"
    }
    dict set on_chain $index $number
    lappend path $index
    set segment [lindex $segments $index]
    if {[dict get $segment tail_kind] eq "port"} {
      break
    }
    set tail [dict get $segment tail]
    set pin [regsub "^$::scan_reorder_in_name" [[$tail getMTerm] getName] $::scan_reorder_out_name]
    set next "[[$tail getInst] getName]/$pin"
    if {![dict exists $segment_of_head $next]} {
      utl::error FLW 1109 "Scan chain $number enters [dict get $segment tail_label] and has no $next\
        to leave by"
    }
    set index [dict get $segment_of_head $next]
  }
  lappend chains [list $number $path]
}
set chains [lsort -integer -index 0 $chains]
for {set index 0} {$index < [llength $segments]} {incr index} {
  if {![dict exists $on_chain $index]} {
    utl::error FLW 1110 "Scan segment from [dict get [lindex $segments $index] label] is on no chain from\
      a scan input port"
  }
}

# Clock port, leaf and location of every flop, and its out net
set ::scan_reorder_parent {}
set ::scan_reorder_root {}
set ::scan_reorder_location {}
set out_net_of {}
set clock_of {}
foreach segment $segments {
  foreach flop [dict get $segment flops] out_net [lrange [dict get $segment out_nets] 1 end] {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 1111 "[$flop getName] has no clock"
    }
    set root [scan_reorder_clock_root $clock_net]
    if {$root eq ""} {
      utl::error FLW 1112 "[$flop getName] is clocked from no port"
    }
    dict set clock_of $flop $root
    dict set out_net_of $flop $out_net
    dict set ::scan_reorder_location $flop [$flop getLocation]
  }
}

# Pools of segments by clock. A segment without flops of this level, from one macro straight
# into the next, stays as it is.
set pools {}
for {set index 0} {$index < [llength $segments]} {incr index} {
  set segment [lindex $segments $index]
  set clocks [lsort -unique [lmap flop [dict get $segment flops] { dict get $clock_of $flop }]]
  if {[llength $clocks] > 1} {
    utl::error FLW 1113 "Scan segment from [dict get $segment label] mixes clocks [join $clocks {, }]"
  }
  if {[llength $clocks]} {
    dict lappend pools [lindex $clocks 0] $index
  }
}

# Synchronizer units: a first stage goes straight into its own second stage, the one flop that
# it feeds through buffers or inverters, and no chain may end on it.
set exclude [scan_reorder_setting SCAN_END_EXCLUDE *stage1_q*]
set second_of {}
set first_of {}
foreach flop [dict keys $segment_of_flop] {
  if {![string match $exclude [$flop getName]]} {
    continue
  }
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[scan_reorder_is_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1114 "[$flop getName] feeds [llength $found] flops, not one second stage"
  }
  set second [lindex $found 0]
  if {[dict exists $first_of $second] || [string match $exclude [$second getName]] || \
      [dict get $clock_of $second] ne [dict get $clock_of $flop]} {
    utl::error FLW 1115 "[$second getName] cannot follow [$flop getName] as its second stage"
  }
  dict set second_of $flop $second
  dict set first_of $second $flop
}

# Leaves and pairs across leaves before the change
set leaves_before {}
set crossings_before {}
foreach chain $chains {
  lassign $chain number path
  set flops {}
  set crossings 0
  foreach index $path {
    set segment_flops [dict get [lindex $segments $index] flops]
    lappend flops {*}$segment_flops
    incr crossings [scan_reorder_crossings $segment_flops]
  }
  dict set leaves_before $number [llength [lsort -unique [lmap flop $flops { scan_reorder_leaf $flop }]]]
  dict set crossings_before $number $crossings
}

set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before $inst [$inst getLocation]
}

dict for {clock indices} $pools {

  # Units of the pool
  set units {}
  set total 0
  foreach index $indices {
    foreach flop [dict get [lindex $segments $index] flops] {
      incr total
      if {[dict exists $first_of $flop]} {
        continue
      }
      set unit [list $flop]
      if {[dict exists $second_of $flop]} {
        lappend unit [dict get $second_of $flop]
      }
      lappend units $unit
    }
  }

  # Head and tail points: the driver of each head's out net, and each tail's pin
  set head_points {}
  set tail_points {}
  foreach index $indices {
    set segment [lindex $segments $index]
    set head_net [lindex [dict get $segment out_nets] 0]
    set driver [lindex [$head_net getBTerms] 0]
    foreach iterm [$head_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lappend head_points [scan_reorder_point $driver]
    lappend tail_points [scan_reorder_point [dict get $segment tail_pin]]
  }
  set centres {}
  foreach points [list $head_points $tail_points] {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }

  # One walk through the whole tree, from the middle of the heads to the middle of the tails
  set root [scan_reorder_tree $units]
  set units [lindex [scan_reorder_visit $root {*}$centres] 0]
  set walked [llength [concat {*}$units]]
  if {$walked != $total} {
    utl::error FLW 1116 "Clock $clock: the walk from $root took $walked of $total flops"
  }

  # Cut into as many pieces as there were segments, of lengths within one flop, between units.
  # Only synchronizer pairs that leave no such cut let the lengths spread further.
  set pieces_wanted [llength $indices]
  set boundaries [dict create 0 1]
  set position 0
  foreach unit $units {
    incr position [llength $unit]
    dict set boundaries $position 1
  }
  set base [expr {$total / $pieces_wanted}]
  for {set spread 0} {$spread <= 4} {incr spread} {
    set reach [dict create 0 {}]
    for {set piece 0} {$piece < $pieces_wanted} {incr piece} {
      set next {}
      dict for {from cuts} $reach {
        for {set length [expr {max(0, $base - $spread)}]} {$length <= $base + 1 + $spread} {incr length} {
          set to [expr {$from + $length}]
          if {$to <= $total && [dict exists $boundaries $to] && ![dict exists $next $to]} {
            dict set next $to [concat $cuts $to]
          }
        }
      }
      set reach $next
    }
    if {[dict exists $reach $total]} {
      break
    }
  }
  if {![dict exists $reach $total]} {
    utl::error FLW 1117 "Clock $clock: no cut of $total flops into $pieces_wanted segments"
  }
  set cuts [dict get $reach $total]
  set lengths [lmap to $cuts from [concat 0 [lrange $cuts 0 end-1]] { expr {$to - $from} }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set leaf_count [llength [lsort -unique [lmap unit $units { scan_reorder_leaf [lindex $unit 0] }]]]
  set pairs [expr {$total - [llength $units]}]
  utl::info FLW 1123 "Clock $clock: $total flops on $leaf_count leaves, $pairs synchronizer pairs,\
    cut into $pieces_wanted segments of $shortest to $longest flops"
  if {$longest - $shortest > 1} {
    utl::warn FLW 1118 "Clock $clock: synchronizer pairs leave segments of $shortest to $longest flops"
  }
  set pieces [lrepeat $pieces_wanted {}]
  set piece 0
  set position 0
  foreach unit $units {
    while {$position >= [lindex $cuts $piece]} {
      incr piece
    }
    lset pieces $piece [concat [lindex $pieces $piece] [list $unit]]
    incr position [llength $unit]
  }

  # Pieces to segments, by the distance from each head and tail to the nearest flop of a piece
  set costs {}
  foreach piece $pieces {
    set cost_row {}
    foreach head $head_points tail $tail_points {
      if {![llength $piece]} {
        lappend cost_row [scan_reorder_distance $head $tail]
        continue
      }
      set near_head ""
      set near_tail ""
      foreach unit $piece {
        set to_head [scan_reorder_distance $head [dict get $::scan_reorder_location [lindex $unit 0]]]
        set to_tail [scan_reorder_distance $tail [dict get $::scan_reorder_location [lindex $unit end]]]
        if {$near_head eq "" || $to_head < $near_head} {
          set near_head $to_head
        }
        if {$near_tail eq "" || $to_tail < $near_tail} {
          set near_tail $to_tail
        }
      }
      lappend cost_row [expr {$near_head + $near_tail}]
    }
    lappend costs $cost_row
  }
  set best ""
  set choice {}
  if {$pieces_wanted <= 8} {
    scan_reorder_assign $costs 0 [lrepeat $pieces_wanted 0] 0 best choice {}
  } else {
    set free {}
    for {set column 0} {$column < $pieces_wanted} {incr column} {
      lappend free $column
    }
    foreach cost_row $costs {
      set pick [lindex $free 0]
      foreach column $free {
        if {[lindex $cost_row $column] < [lindex $cost_row $pick]} {
          set pick $column
        }
      }
      lappend choice $pick
      set free [lsearch -all -inline -not -exact $free $pick]
    }
  }

  # Each piece walked again from its head to its tail. Only the pin after each driver moves,
  # onto that driver's out net: an SI pin, or the input of the buffer before a scan output.
  for {set piece 0} {$piece < $pieces_wanted} {incr piece} {
    set column [lindex $choice $piece]
    set ordered [scan_reorder_piece [lindex $pieces $piece] [lindex $head_points $column] \
      [lindex $tail_points $column]]
    set flops [concat {*}$ordered]
    if {[llength $flops] != [llength [concat {*}[lindex $pieces $piece]]]} {
      utl::error FLW 1122 "Clock $clock: piece $piece lost flops in its walk"
    }
    set index [lindex $indices $column]
    set segment [lindex $segments $index]
    set nets [list [lindex [dict get $segment out_nets] 0]]
    set pins {}
    foreach flop $flops {
      lappend nets [dict get $out_net_of $flop]
      lappend pins [$flop findITerm SI]
    }
    lappend pins [dict get $segment tail_pin]
    foreach net $nets pin $pins {
      if {[$pin getNet] eq $net} {
        continue
      }
      if {[string match *dbBTerm* $pin]} {
        utl::error FLW 1119 "Port [$pin getName] sits on a flop's net without a buffer and cannot move"
      }
      $pin disconnect
      $pin connect $net
    }
    dict set segment order $flops
    lset segments $index $segment
  }
}

# Each segment traced again from its head must give its new order, one pin on each net.
foreach segment $segments {
  set label [dict get $segment label]
  lassign [scan_reorder_trace [dict get $segment head_net] $label $flop_count] flops kind pin tail
  if {$flops ne [dict get $segment order] || [scan_reorder_name $tail] ne [dict get $segment tail_label]} {
    utl::error FLW 1120 "Scan segment from $label does not trace to its new order"
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $placement_before $inst] || [dict get $placement_before $inst] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  detailed_placement
}

# Chain list for the shift simulation and the checks, as the stitch writes it
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain number path
  set flops {}
  set crossings 0
  foreach index $path {
    set segment_flops [dict get [lindex $segments $index] order]
    lappend flops {*}$segment_flops
    incr crossings [scan_reorder_crossings $segment_flops]
  }
  set clock [expr {[llength $flops] ? [dict get $clock_of [lindex $flops 0]] : "none"}]
  set leaves [llength [lsort -unique [lmap flop $flops { scan_reorder_leaf $flop }]]]
  utl::info FLW 1121 "Scan chain $number on $clock: [llength $flops] flops,\
    [dict get $leaves_before $number] -> $leaves clock leaves,\
    [dict get $crossings_before $number] -> $crossings pairs across leaves"
  puts $file "chain $number $clock [llength $flops]"
  foreach flop $flops {
    puts $file "  [$flop getName]"
  }
}
close $file
