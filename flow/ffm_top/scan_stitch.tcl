# Scan chains of the top: 0 to 7 on clk through the same chain of slices 0 to 3
# and then the top's own flops, chain 8 through the hclk flops

set block [ord::get_db_block]

# Clock port of a flop, through the clock gates in front of it
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set gate [$driver getInst]
    if {![string match "ICG*" [[$gate getMaster] getName]]} break
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# Names of new nets without brackets: OpenSTA reads a bracketed name in a SPEF as a bus bit,
# finds no such object and drops the net's parasitics.
proc scan_label {name} {
  string map {[ _ ] {} \\ {}} $name
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[scan_label [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_[scan_label $name]"]
    $bterm connect $net
  }
  return $net
}

# A scan output port leaves its tie cell, which the RTL put there, and joins
# the net of the chain's last element.
proc end_at_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match "TIE*" [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order through rows of about 5 um
proc serpentine {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {5 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The flops that a flop's output reaches through buffers and inverters
proc flops_fed_by {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(INV|BUF)} $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Scan units: a synchronizer's first stage always goes straight into its own
# second stage, so no chain ends on it and it feeds nothing but that stage.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  lappend flops $inst
  if {[string match "*.stage1_q*" [$inst getName]]} {
    lappend first_stages $inst
  }
}
set second_of [dict create]
foreach inst $first_stages {
  set next [flops_fed_by $inst]
  if {[llength $next] != 1} {
    utl::error FLW 931 "[$inst getName] feeds [llength $next] flops, not one second stage"
  }
  dict set second_of [$inst getName] [lindex $next 0]
}
set seconds [lmap inst [dict values $second_of] {$inst getName}]

set units(clk) {}
set units(hclk) {}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $seconds} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk hclk}} {
    utl::error FLW 930 "$name is clocked from '$root', neither clk nor hclk"
  }
  set unit [list $inst]
  if {[dict exists $second_of $name]} {
    lappend unit [dict get $second_of $name]
  }
  lappend units($root) $unit
}

# A unit stands at its first flop's place.
proc order_units {unit_list {southward 0}} {
  set heads {}
  foreach unit $unit_list {
    lappend heads [lindex $unit 0]
    set members([lindex $unit 0]) $unit
  }
  set heads [serpentine $heads]
  if {$southward} {
    set heads [lreverse $heads]
  }
  set ordered {}
  foreach head $heads {
    lappend ordered {*}$members($head)
  }
  return $ordered
}

proc thread {from_net insts} {
  set net $from_net
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 934 "[$inst getName] SI is already on [[$scan_input getNet] getName]"
    }
    $scan_input connect $net
    set net [net_of [$inst findITerm QN]]
  }
  return $net
}

# The RTL chains scan_in[7:0] through slices 0 to 3 and leaves slice 3's
# scan_out unread, so each chain here starts on that net.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ffm_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set core_chains 8
set chain_starts {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach slice $slices {
    set net [[$slice findITerm "scan_in\[$chain\]"] getNet]
    if {$net ne $previous} {
      utl::error FLW 935 "[$slice getName] scan_in\[$chain\] is not on [$previous getName]"
    }
    set previous [net_of [$slice findITerm "scan_out\[$chain\]"]]
  }
  if {[llength [$previous getITerms]] != 1 || [llength [$previous getBTerms]]} {
    utl::error FLW 936 "[$previous getName] already reaches past [[lindex $slices end] getName]"
  }
  lappend chain_starts $previous
}

# Chains 0 to 7: the clk flops in eight bands from west to east, of equal flop
# counts. A synchronizer pair that would overfill a band swaps places with the
# next single flop.
set by_x {}
foreach unit $units(clk) {
  lappend by_x [list [lindex [center [lindex $unit 0]] 0] $unit]
}
set queue {}
foreach item [lsort -integer -index 0 $by_x] {
  lappend queue [lindex $item 1]
}
set total [llength [concat {*}$queue]]
set filled 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {($chain + 1) * $total / $core_chains}]
  set bands($chain) {}
  while {$filled < $target && [llength $queue]} {
    set index 0
    if {$filled + [llength [lindex $queue 0]] > $target} {
      set index [lsearch -exact [lmap unit $queue {llength $unit}] 1]
      if {$index < 0} {
        set index 0
      }
    }
    set unit [lindex $queue $index]
    set queue [lreplace $queue $index $index]
    lappend bands($chain) $unit
    incr filled [llength $unit]
  }
}

# Each band runs from north to south, so it ends near the scan ports.
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set insts [order_units $bands($chain) 1]
  set net [thread [lindex $chain_starts $chain] $insts]
  end_at_port "scan_out\[$chain\]" $net
  utl::info FLW 933 "Scan chain $chain: [llength $slices] slices, then [llength $insts] top flops"
}

# Chain 8: the hclk flops
set insts [order_units $units(hclk)]
set net [thread [port_net "scan_in\[8\]"] $insts]
end_at_port "scan_out\[8\]" $net
utl::info FLW 933 "Scan chain 8: [llength $insts] hclk flops"
