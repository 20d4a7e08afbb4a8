# Clock trunk of the top, built before the tree builder adds the local trees
#
# The clk port sits at the south edge below the spine. A root buffer at the spine's
# centre line drives two trunk buffers, one at the middle of each half of the spine,
# and each trunk buffer drives the taps of its half: one buffer for the registers of
# each sixth of the die's width (cut further
# where a sixth holds many sinks), and the large clock gates (the landing buffer's,
# the dispatcher's and the skid buffer's) directly, since a gate already stands where
# a tap buffer would. The tree builder then builds only below the taps, the gates and
# the hclk port. The slice and landing-buffer clock pins come off here, and
# cts_timing.tcl gives them their own branches once the register tree exists.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The platform estimates clock wires at 51 ohm/um, while the tree routes on M4 to M6 at 12 to 20.
set_wire_rc -clock -layer M5

# Spine centre line, between the two rows of slices
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ffm_slice"} {
    set box [$inst getBBox]
    if {[$box yMax] <= $centre_y} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
    [$inst findITerm clk] disconnect
  } elseif {[string match "fakeram7_*" $master]} {
    [$inst findITerm clk] disconnect
  }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
utl::info FLW 1200 [format "Clock trunk on the spine centre line at y %.2f um" [expr {double($spine_y) / $dbu}]]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

proc trunk_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Sinks of the clk port: register and clock gate clock pins only
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {![string match "SDFH*" $master] && ![string match "ICG*" $master]} {
    utl::error FLW 1201 "clk reaches [[$iterm getInst] getName] ($master) ahead of the tree"
  }
  lappend sinks $iterm
}

# Root and trunk
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [trunk_buffer clk_root BUFx24_ASAP7_75t_L $port_x $spine_y $port_net]

# The root splits at once into the register trunk and the slices' branch, so that delay
# added to one later leaves the other's timing alone.
set registers_net [trunk_buffer clk_registers BUFx24_ASAP7_75t_L $port_x $spine_y $root_net]
trunk_buffer clk_slices BUFx24_ASAP7_75t_L $port_x $spine_y $root_net
set quarter [expr {([$die xMax] - [$die xMin]) / 4}]
set trunk(west) [trunk_buffer clk_trunk_west BUFx24_ASAP7_75t_L [expr {$centre_x - $quarter}] $spine_y $registers_net]
set trunk(east) [trunk_buffer clk_trunk_east BUFx24_ASAP7_75t_L [expr {$centre_x + $quarter}] $spine_y $registers_net]

# Sinks to taps: a large gate is its own tap, the rest go by sixths of the width and by
# the columns between the landing-buffer macros. A tap whose sinks lie on both sides of a
# macro gets its branch buffers pushed out of the macro, away from the sinks on the far
# side, whose long leaf wires then break the clock slew limit.
set gate_fanout 32
set sixth [expr {([$die xMax] - [$die xMin]) / 6}]
set macro_centres {}
foreach inst [$block getInsts] {
  if {[string match "fakeram7_*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macro_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set regions [dict create]
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > $gate_fanout} {
      lappend gates $iterm
      continue
    }
  }
  lassign [$iterm getAvgXY] found x y
  set column [llength [lmap centre $macro_centres { if {$centre < $x} { set centre } else continue }]]
  dict lappend regions [expr {min(5, ($x - [$die xMin]) / $sixth)}]$column $iterm
}

# A region of many sinks is cut at its median x, so no tap's own tree is much deeper than the rest.
set tap_sinks 200
set split [dict create]
dict for {region iterms} $regions {
  set parts [list $iterms]
  while {[llength [lindex $parts 0]] > $tap_sinks} {
    set part [lindex $parts 0]
    set keyed [lsort -integer -index 0 [lmap iterm $part { list [lindex [$iterm getAvgXY] 1] $iterm }]]
    set half [expr {[llength $keyed] / 2}]
    set parts [lrange $parts 1 end]
    lappend parts [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }]
    lappend parts [lmap item [lrange $keyed $half end] { lindex $item 1 }]
    set parts [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $parts]
  }
  set index 0
  foreach part $parts {
    dict set split ${region}_$index $part
    incr index
  }
}
set regions $split

# Each large gate is cloned for each region of its registers, by the same sixths and
# macro columns as the taps, and each copy sits at the middle of its registers on the
# trunk of its half. The east landing buffer's 256 registers lie from x 60 to 320 um, and
# one gate for all of them gave leaves over 110 um of wire and clock slews of 85 ps at SS.
# A region of fewer than clone_least registers joins the nearest one.
set clock_nets {}
set clone_least 4
foreach iterm $gates {
  set gate [$iterm getInst]
  set parts [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    set column [llength [lmap centre $macro_centres { if {$centre < $x} { set centre } else continue }]]
    dict lappend parts [expr {min(5, ($x - [$die xMin]) / $sixth)}]$column $load
  }
  set small [dict keys [dict filter $parts script {key loads} { expr {[llength $loads] < $clone_least} }]]
  foreach key $small {
    if {[dict size $parts] == 1} break
    set loads [dict get $parts $key]
    dict unset parts $key
    lassign [trunk_centre $loads] x y
    set nearest ""
    dict for {other members} $parts {
      lassign [trunk_centre $members] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    dict set parts $nearest [concat [dict get $parts $nearest] $loads]
  }

  # The largest part keeps the gate, each other one gets a copy with the same enables
  set keys [lsort -decreasing -command [list apply {{parts a b} { expr {[llength [dict get $parts $a]] - [llength [dict get $parts $b]]} }} $parts] [dict keys $parts]]
  set index 0
  foreach key $keys {
    set loads [dict get $parts $key]
    if {$index == 0} {
      set copy $gate
      set gated [[$gate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      foreach pin [$gate getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && $name ne "CLK" && [$pin getNet] ne "NULL"} {
          [$copy findITerm $name] connect [$pin getNet]
        }
      }
      set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_clone_$index]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach load $loads {
        $load disconnect
        $load connect $gated
      }
    }
    lassign [trunk_centre $loads] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set clock [$copy findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $trunk($side)
    lappend clock_nets $gated
    utl::info FLW 1202 [format "Clock gate %s on the %s trunk: %d registers around x %.1f um" \
      [$copy getName] $side [llength $loads] [expr {double($x) / $dbu}]]
    incr index
  }
}
dict for {region iterms} $regions {
  lassign [trunk_centre $iterms] x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set tap_net [trunk_buffer clk_tap_$region BUFx16f_ASAP7_75t_L $x $spine_y $trunk($side)]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend clock_nets $tap_net
  utl::info FLW 1203 [format "Clock tap %s on the %s trunk: %d sinks around x %.1f um" \
    $region $side [llength $iterms] [expr {double($x) / $dbu}]]
}

# Small gates get their tree too, and so does hclk
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [lsearch -exact $clock_nets $gated] < 0} {
    lappend clock_nets $gated
  }
}
lappend clock_nets [[$block findBTerm hclk] getNet]

# The tree builder builds below these nets only, so the trunk stays as placed.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $clock_nets { $net getName }]}"
utl::info FLW 1204 "Clock tree: [llength $clock_nets] nets below the trunk"
