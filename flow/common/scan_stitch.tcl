# Scan chains stitched by location after global placement

set block [ord::get_db_block]

# Clock port that reaches a clock pin, through clock gates and buffers
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_buffer_master {} {
  [ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)
}

proc scan_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Remove a net that drives nothing, with the tie cells and buffers that fed only it
proc scan_drop_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [scan_loads $net]]} {
    return
  }
  set driver [scan_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![scan_is_buffer $inst]} {
      return
    }
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    scan_drop_net $upstream
  }
  odb::dbNet_destroy $net
}

# Names of new nets and buffers without the port's brackets: OpenSTA reads a bracketed name in
# a SPEF as a bus bit, finds no such object and drops the net's parasitics.
proc scan_label {port_name} {
  string map {[ _ ] {}} $port_name
}

proc scan_new_buffer {name bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [scan_buffer_master] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Net behind a scan input port's buffer, for the first flop's SI
proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_[scan_label $port_name]"]
    $bterm connect $net
  }
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  } else {
    set buffer [scan_new_buffer "scan_input_buffer_[scan_label $port_name]" $bterm]
    [$buffer findITerm A] connect $net
    set output [$buffer findITerm Y]
  }
  set inner [odb::dbNet_create $block "scan_net_[scan_label $port_name]"]
  $output connect $inner
  return $inner
}

# Drive a scan output port from the last flop's QN through a buffer, in place of its constant
proc scan_drive_output {port_name source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_[scan_label $port_name]"]
    $bterm connect $net
  }
  set driver [scan_driver $net]
  if {$driver ne "" && [scan_is_buffer [$driver getInst]] && [llength [scan_loads $net]] == 0} {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    $input disconnect
    scan_drop_net $constant
  } else {
    if {$driver ne ""} {
      $driver disconnect
      scan_drop_net [$driver getNet]
    }
    set buffer [scan_new_buffer "scan_output_buffer_[scan_label $port_name]" $bterm]
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
  }
  $input connect $source
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# SCAN_CHAINS lists clock:count pairs, and chains are numbered in that order. A clock's flops are
# cut into vertical strips of equal count, one a chain, so its chains differ by one flop at most.
set chain 0
set report {}
foreach entry [split $::env(SCAN_CHAINS)] {
  lassign [split $entry :] clock count
  if {![dict exists $flops $clock]} {
    utl::error FLW 951 "no scan flops on clock $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  dict unset flops $clock
  set total [llength $members]

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set group [lrange $members $first $last]

    # Up the west half and down the east half, so the chain starts and ends near the pins
    set half [expr {[llength $group] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $group $half end]]]
    set order [lmap member $order { lindex $member 0 }]

    # A chain may not end on a synchronizer's first stage, so the last flop that is none goes last.
    set end [expr {[llength $order] - 1}]
    for {set position $end} {$position > 0} {incr position -1} {
      if {![string match $::env(SCAN_END_EXCLUDE) [[lindex $order $position] getName]]} {
        break
      }
    }
    if {$position != $end} {
      set order [concat [lrange $order 0 [expr {$position - 1}]] [lrange $order [expr {$position + 1}] end] \
        [list [lindex $order $position]]]
    }

    # Scan input, each QN to the next SI, scan output. SDFH has only QN, so each flop shifts in the
    # inverse of the one before it, and the shift patterns allow for that.
    set previous [scan_input_net "$::env(SCAN_IN_PORT)\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
        $qn connect $previous
      }
    }
    scan_drive_output "$::env(SCAN_OUT_PORT)\[$chain\]" $previous

    lappend report [list $chain $clock [llength $order] [lmap flop $order { $flop getName }]]
    incr chain
  }
}
if {[dict size $flops]} {
  utl::error FLW 952 "scan flops on clocks [dict keys $flops] have no chain"
}

# Chain list for the shift simulation and the checks
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach row $report {
  lassign $row number clock length members
  utl::info FLW 953 "Scan chain $number on $clock: $length flops"
  puts $file "chain $number $clock $length"
  foreach member $members {
    puts $file "  $member"
  }
}
close $file
