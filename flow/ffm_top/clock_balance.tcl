# Balance of the register tree and the slices' early branch
#
# Sourced from cts_timing.tcl with the SDC read and placement parasitics estimated.
# Arrivals are the slow corner's. Each tap buffer and each large clock gate of the
# trunk heads one group of registers, and a group that arrives early gets delay
# buffers ahead of its head until it sits with the latest group. The groups of
# ingress registers stay a little ahead: those registers take in_data with a minimum
# input delay of 0 from the mean arrival, so clocking them early keeps hold buffers
# off those 513 inputs, while their setup has time to spare. The slice clock pins
# then get a branch from the root, and the register trunk is delayed until the
# slices' registers, behind their own insertion delay, arrive with the top's.

set block [ord::get_db_block]
set ingress_lead 12.0
set macro_lead 40.0
set ::balance_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc balance_is_register {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  expr {![string match "ffm_slice" $master] && ![string match "fakeram*" $master] && ![string match "ICG*" $master]}
}

proc balance_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A buffer between a net and all its loads, at the loads' centre
proc balance_insert {net name {master ""}} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [balance_centre $loads] x y
  if {$master eq ""} {
    set master $::balance_buffer
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
}

proc balance_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![balance_is_register $pin]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# Ingress registers: the endpoints of in_valid and in_data
set ingress [dict create]
foreach endpoint [get_fanout -from [get_ports {in_valid in_data*}] -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $endpoint]
  if {$cell ne ""} {
    dict set ingress [get_full_name $cell] 1
  }
}

# Whether a net hangs from a trunk buffer, through any buffers that the tree builder's
# wire repair put on the trunk
proc balance_on_trunk {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[regexp {^clk_(trunk|pad)_} [$driver getName]]} {
      return 1
    }
    if {![string match "BUF*" [[$driver getMaster] getName]] || [string match "clk_tap_*" [$driver getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The tap buffer or large clock gate that a register hangs from
proc balance_group {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match "clk_tap_*" $name]} {
      return $driver
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
    if {[string match "ICG*" [[$driver getMaster] getName]] && [balance_on_trunk $net]} {
      return $driver
    }
  }
  return ""
}

# Mean arrival of each group's registers, and how many of them are ingress registers
proc balance_groups {clock ingress} {
  set groups [dict create]
  set ::balance_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![balance_is_register $pin]} continue
    set group [balance_group $pin]
    if {$group eq ""} {
      utl::error FLW 1206 "[get_full_name $pin] hangs from no tap or gate of the trunk"
    }
    set name [$group getName]
    dict lappend groups $name [get_property $pin arrival_max_rise]
    dict lappend ::balance_pins $name $pin
    if {[dict exists $ingress [get_full_name [get_cells -of_objects $pin]]]} {
      dict lappend groups ${name}/ingress 1
    }
  }
  return $groups
}

# Buffers ahead of a tap or gate until its registers arrive with the latest group, the
# ingress registers' groups a little ahead of it. One buffer a group a round, and only
# where it brings the group nearer its goal, since a stage is about 25 ps.
set stage_delay 25.0
set index 0
set goals [dict create]
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set groups [balance_groups clk $ingress]
  set means [dict create]
  dict for {name arrivals} $groups {
    if {[string match "*/ingress" $name]} continue
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  # The target is the latest group of the first round, so that no later overshoot moves it
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }

  # Each landing-buffer macro is a group of its own, behind its clock buffer
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![string match "fakeram7_*" [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
      }
    }
    dict set means $name [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set groups $name [list 0]
    dict set macros $name 1
  }

  if {$round > 1} {
    set moved {}
    foreach name $padded {
      lappend moved [expr {[dict get $means $name] - [dict get $previous $name]}]
    }
    if {[llength $moved]} {
      set stage_delay [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
    }
  }
  set previous $means

  set padded {}
  dict for {name mean} $means {
    set goal $target
    set count [llength [dict get $groups $name]]
    if {[dict exists $groups $name/ingress] && 2 * [llength [dict get $groups $name/ingress]] > $count} {
      set goal [expr {$target - $ingress_lead}]
    }
    if {[dict exists $macros $name]} {
      set goal [expr {$target - $macro_lead}]
    }
    dict set goals $name $goal
    utl::info FLW 1205 [format "Clock group %s, round %d: %d registers, mean %.1f ps, goal %.1f ps" \
      $name $round $count $mean $goal]
    if {$goal - $mean < 0.6 * $stage_delay} continue

    set root [$block findInst $name]
    set input [$root findITerm CLK]
    if {$input eq "NULL"} {
      set input [$root findITerm A]
    }
    set box [$root getBBox]
    set buffer [odb::dbInst_create $block $::balance_buffer clk_pad_[incr index]]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_pad_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    lappend padded $name
  }
  utl::info FLW 1207 [format "Clock balance, round %d: target %.1f ps, stage %.1f ps, %d buffers added" \
    $round $target $stage_delay [llength $padded]]
  if {[llength $padded] == 0} {
    break
  }
}


# Fine step: the size of each group's last stage, a tap buffer or the last delay buffer
# ahead of a gate, chosen for the mean nearest the goal
proc balance_group_mean {name} {
  set block [ord::get_db_block]
  if {[string match "clkbuf_ram_*" $name]} {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        return [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
      }
    }
  }
  set pins [dict get $::balance_pins $name]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# A tap drives its wire from the spine to its sinks, 40 um for the one register below the
# east landing buffer, where a BUFx2 gave 123 ps of slew at SS. BUFx4 is the weakest.
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
estimate_parasitics -placement
dict for {name goal} $goals {
  set root [$block findInst $name]
  set stage $root
  if {![string match "clk_tap_*" $name]} {
    set input [$root findITerm CLK]
    if {$input eq "NULL"} {
      set input [$root findITerm A]
    }
    set stage ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match "clk_pad_*" [[$iterm getInst] getName]]} {
        set stage [$iterm getInst]
      }
    }
  }
  if {$stage eq ""} continue
  set best [[$stage getMaster] getName]
  set best_error [expr {abs([balance_group_mean $name] - $goal)}]
  if {$best_error < 3.0} continue
  foreach size $sizes {
    $stage swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([balance_group_mean $name] - $goal)}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  $stage swapMaster [[ord::get_db] findMaster $best]
  utl::info FLW 1212 [format "Clock group %s: %s %s, %.1f ps from its goal" $name [$stage getName] $best $best_error]
}
estimate_parasitics -placement

# Slice branch: a buffer for each pair of slice clock pins that share an x
set slices_net [$block findNet clk_slices_net]
set registers_net [$block findNet clk_registers_net]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ffm_slice"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend pairs $x $pin
}
set index 0
set slice_buffers {}
dict for {x pins} $pairs {
  lassign [balance_centre $pins] centre_x centre_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_slices_$index]
  $buffer setLocation $x $centre_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_slices_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $slices_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend slice_buffers $buffer
  incr index
}

# Mean slice insertion delay at the slow corner, from the slice's own record (ns)
set record [open [file join [file dirname $::env(TOP_SLICE_SLOW_LIB)] clock_insertion.txt]]
set slice_insertion ""
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "slow"} {
    set slice_insertion [expr {[lindex $line 1] * 1000.0}]
  }
}
close $record
if {$slice_insertion eq ""} {
  utl::error FLW 1208 "no slow corner in the slice's clock_insertion.txt"
}

# Delay on the register trunk, or on the slice branch if the slices come out late, one
# buffer a round while that brings the two nearer
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == ffm_slice" *] -filter "name == clk"]
set step 25.0
set last_gap ""
for {set round 1} {$round <= 16} {incr round} {
  estimate_parasitics -placement
  set registers [balance_mean clk]
  set pins 0.0
  foreach pin $slice_pins {
    set pins [expr {$pins + [get_property $pin arrival_max_rise]}]
  }
  set pins [expr {$pins / [llength $slice_pins]}]
  set gap [expr {$pins + $slice_insertion - $registers}]
  if {$last_gap ne ""} {
    set step [expr {abs($gap - $last_gap)}]
  }
  set last_gap $gap
  utl::info FLW 1209 [format "Slice branch, round %d: registers %.1f ps, slice pins %.1f + %.1f ps, gap %.1f ps" \
    $round $registers $pins $slice_insertion $gap]
  if {abs($gap) <= 0.6 * $step} {
    break
  }
  if {$gap > 0} {
    # Registers early: one more buffer ahead of both trunk buffers, strong enough for
    # the two long trunk wires
    set trunk_loads {}
    foreach iterm [$registers_net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match "clk_trunk_*" $name] || [string match "clk_delay_*" $name]} {
        lappend trunk_loads $iterm
      }
    }
    set box [[$block findInst clk_registers] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clk_delay_$round]
    $buffer setLocation [expr {[$box xMax] + 500 * $round}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_delay_${round}_net]
    $net setSigType CLOCK
    foreach iterm $trunk_loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $registers_net
    [$buffer findITerm Y] connect $net
  } else {
    foreach pin [lsort -unique [lmap pin $slice_pins { get_full_name [get_nets -of_objects $pin] }]] {
      balance_insert [$block findNet $pin] clk_slices_delay_${round}_[incr index] \
        [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    }
  }
}
# Fine step: the size of the slice pins' own buffers
proc slice_gap {slice_pins slice_insertion} {
  estimate_parasitics -placement
  set pins 0.0
  foreach pin $slice_pins {
    set pins [expr {$pins + [get_property $pin arrival_max_rise]}]
  }
  expr {$pins / [llength $slice_pins] + $slice_insertion - [balance_mean clk]}
}
set best_master [[[lindex $slice_buffers 0] getMaster] getName]
set best_gap $gap
foreach master {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  foreach buffer $slice_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  set trial [slice_gap $slice_pins $slice_insertion]
  if {abs($trial) < abs($best_gap)} {
    set best_gap $trial
    set best_master $master
  }
}
foreach buffer $slice_buffers {
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
}
set gap [slice_gap $slice_pins $slice_insertion]
utl::info FLW 1211 [format "Slice branch: pin buffers %s, gap %.1f ps" $best_master $gap]
if {abs($gap) > 0.6 * $step} {
  utl::warn FLW 1210 [format "Slice registers %.1f ps from the top's after the slice branch" $gap]
}
