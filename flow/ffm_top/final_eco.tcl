# ECO on the routed top, repaired and checked on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/extract_copy.tcl
source flow/common/route_wireless.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1

# The port budgets are taken from the mean clock arrival when the constraints are read,
# so they are read after the parasitics, as sign-off does.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree's root nets carry the clock tree's non-default spacing, which the routed top meets
# only as the foundry spacing beside the rail pins. Left on, each incremental route reworks
# those nets across the die and can stop on a pin without an access point far from any edit
# (DRT-1231, on a scan input of the ingress registers). As in the functional ECO stage, the
# rule is lifted from the nets whose wires stay, given back to a net before it is routed
# again, and restored on all of them before the database is written.
set ::kept_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set ::kept_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

proc eco_restore_rule {net} {
  set name [$net getName]
  if {[dict exists $::kept_rules $name]} {
    $net setNonDefaultRule [dict get $::kept_rules $name]
  }
}

proc eco_restore_rules {} {
  set block [ord::get_db_block]
  dict for {name rule} $::kept_rules {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setNonDefaultRule $rule
    }
  }
  utl::info FLW 998 "ECO: non-default rules of [dict size $::kept_rules] tree nets restored"
}

# Targets. The window around the mean register arrival fits the register tree's 30 ps
# spread and keeps the port registers well inside the 47 ps bar. The clock slew
# bar is 60 ps at the typical corner, about 80 ps at the slow one.
set window 15.0
set stage_delay 22.0
set clock_slew_limit 65.0
set hold_margin 10.0
set slew_target [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
set capacitance_target [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
set rounds 4
set delay_buffer [$db findMaster BUFx4_ASAP7_75t_L]

proc eco_is_register {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  expr {![string match "ffm_slice" $master] && ![string match "fakeram*" $master] && ![string match "ICG*" $master]}
}

# Latest arrival over the corners, the slow one's (ps)
proc eco_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc eco_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Database pin of a clock pin, or "" where the pin has no net
proc eco_connected_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return $iterm
}

# A chain of buffers between a net of the tree and some sinks, at the sinks' centre.
# Names already in the block are passed over, so a database that has been through this
# ECO before takes new ones.
set ::eco_index 0
set ::eco_clock_buffers 0
proc eco_buffer_chain {source iterms count} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [eco_centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  for {set stage 0} {$stage < $count} {incr stage} {
    while {[$block findInst clkbuf_eco_$::eco_index] ne "NULL" || [$block findNet clknet_eco_$::eco_index] ne "NULL"} {
      incr ::eco_index
    }
    set buffer [odb::dbInst_create $block $::delay_buffer clkbuf_eco_$::eco_index]
    set net [odb::dbNet_create $block clknet_eco_$::eco_index]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      utl::error FLW 980 "ECO: clock buffer clkbuf_eco_$::eco_index could not be made"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
    incr ::eco_index
    incr ::eco_clock_buffers
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $source
  }
}

# Buffers of the tree left without a load, and the nets that fed them, are removed up to
# the first net that still has a load. Returns the name of that net.
proc eco_remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] \
      || [regexp {^clk_(tap|pad|trunk|root|registers|delay|slices)} [$driver getName]]} break
    set above [[$driver findITerm A] getNet]
    utl::info FLW 1244 "ECO: clock buffer [$driver getName] has no load left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Slew and capacitance checks as report_check_types gives them: {kind pin limit value}.
# A line that is not understood stops the run rather than pass for a clean check.
proc eco_limit_checks {args} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -no_line_splits {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    utl::error FLW 981 "ECO: report_check_types $args: $message"
  }
  set checks {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} continue
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
      set kind [lindex $line 1]
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s*(\(VIOLATED\)|\(MET\))?$} $line -> pin limit value]} {
      lappend checks [list $kind $pin $limit $value]
    } else {
      utl::error FLW 982 "ECO: unparsed line of report_check_types: $line"
    }
  }
  return $checks
}

# Load of a net against the repair targets: 1.0 or less meets them
proc eco_net_load {net} {
  set worst 0.0
  foreach check [eco_limit_checks -max_slew -max_capacitance -net $net] {
    lassign $check kind pin limit value
    set target [expr {$kind eq "slew" ? $::slew_target : $::capacitance_target}]
    set worst [expr {max($worst, $value / ($limit * $target))}]
  }
  return $worst
}

# Stronger cells of the same function and threshold voltage, weakest first. ASAP7 names
# carry the drive strength (INVx3_ASAP7_75t_R), and an f after it marks a faster variant.
proc eco_stronger_masters {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(.+)$} [$master getName] -> family drive fast vt]} {
    return {}
  }
  set own [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]
  set found {}
  foreach library [$::db getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(.+)$} $name -> other_family other_drive other_fast other_vt]} continue
      if {$other_family ne $family || $other_vt ne $vt} continue
      set strength [expr {$other_drive + ($other_fast eq "f" ? 0.5 : 0.0)}]
      if {$strength <= $own} continue
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && [get_lib_cells -quiet */$name] ne ""} {
        lappend found [list $strength $other]
      }
    }
  }
  lmap entry [lsort -real -index 0 $found] {lindex $entry 1}
}

# Drivers of slew and capacitance violators take the weakest stronger cell that brings
# their net within the targets on the extracted load, or else the one that comes closest.
# repair_design sizes from its own Steiner estimate, which misses the detours of the bus
# nets over the slices, so it leaves those nets as they are.
proc eco_upsize_drivers {} {
  set nets [dict create]
  set skipped 0
  foreach check [eco_limit_checks -max_slew -max_capacitance -violators] {
    set pin [get_pins -quiet [lindex $check 1]]
    if {$pin eq ""} {
      incr skipped
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      incr skipped
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set upsized 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set driver [eco_driver $db_net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || $driver eq "" || [[$driver getMaster] isBlock]} {
      incr skipped
      continue
    }
    set original [$driver getMaster]
    set best $original
    set best_load [eco_net_load $net]
    foreach master [eco_stronger_masters $original] {
      $driver swapMaster $master
      set load [eco_net_load $net]
      if {$load < $best_load} {
        set best $master
        set best_load $load
      }
      if {$load <= 1.0} break
    }
    $driver swapMaster $best
    if {$best ne $original} {
      incr upsized
      utl::info FLW 990 [format "ECO: %s %s -> %s, net %s at %.2f of its targets" \
        [$driver getName] [$original getName] [$best getName] $name $best_load]
    }
  }
  return [list $upsized $skipped]
}

# Sinks that a round of sizing and repair_design left over the slew limit are split off
# behind a buffer halfway between the driver and their centre. repair_design judges a net
# on its Steiner estimate, which misses the detour of a long scan_en branch, so it leaves
# such a net as it is even when its driver is already the strongest buffer.
set ::eco_split_index 0
proc eco_split_slow_sinks {} {
  set groups [dict create]
  foreach check [eco_limit_checks -max_slew -violators] {
    lassign $check kind name limit value
    set pin [get_pins -quiet $name]
    if {$kind ne "slew" || $pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [eco_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    dict lappend groups [$net getName] $iterm
  }
  set block [ord::get_db_block]
  set master [$::db findMaster BUFx4f_ASAP7_75t_R]
  dict for {name iterms} $groups {
    set net [$block findNet $name]
    lassign [eco_centre [eco_driver $net]] x y
    set sx 0
    set sy 0
    foreach iterm [lsort -unique $iterms] {
      lassign [eco_centre [$iterm getInst]] ix iy
      incr sx $ix
      incr sy $iy
    }
    set count [llength [lsort -unique $iterms]]
    set x [expr {($x + $sx / $count) / 2}]
    set y [expr {($y + $sy / $count) / 2}]
    while {[$block findInst slew_eco_$::eco_split_index] ne "NULL" || [$block findNet slewnet_eco_$::eco_split_index] ne "NULL"} {
      incr ::eco_split_index
    }
    set buffer [odb::dbInst_create $block $master slew_eco_$::eco_split_index]
    set output [odb::dbNet_create $block slewnet_eco_$::eco_split_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm [lsort -unique $iterms] {
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 997 [format "ECO: %d sinks of %s over the slew limit moved behind %s" $count $name [$buffer getName]]
  }
  return [dict size $groups]
}

# Slew and capacitance violations over all corners, and the worst hold slack (ps)
proc eco_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Spread of the clk registers' latest arrival (ps)
proc eco_register_spread {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[eco_is_register $pin]} {
      lappend arrivals [eco_arrival $pin]
    }
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc eco_summary {label} {
  lassign [eco_register_spread] earliest latest
  utl::info FLW 1242 [format "ECO %s: clk registers arrive from %.1f to %.1f ps at the slow corner, a spread of %.1f ps" \
    $label $earliest $latest [expr {$latest - $earliest}]]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set slew [lindex [eco_limit_checks -max_slew -scenes $corner] 0]
    utl::info FLW 991 [format "ECO %s, %s corner: setup %.1f ps, hold %.1f ps, worst slew %.1f ps (limit %.1f) at %s" \
      $label $corner $setup $hold [lindex $slew 3] [lindex $slew 2] [lindex $slew 1]]
  }
}

# Clock decisions, all on the extracted arrivals
#
# The tree stage balances its groups on placement estimates, and the routed tree strays
# from them: the far ends of the east trunk come out up to 45 ps late and some gated
# groups 25 ps early. Every register of the clock is therefore brought within the window
# of the mean register arrival here, which also keeps the port registers well inside
# sign-off's skew bar of 5 % of the period. A group that is off as a whole (a tap buffer
# or clock gate with the tree below it) loses delay buffers of the tree stage ahead of
# its head, or gets new ones. Registers still outside the window after that, as predicted
# from the delays of those buffers, are handled by leaf: late ones are fed by a buffer of
# their own from higher up their group's tree, and early ones go behind buffers of their own.
set clock clk
set registers {}
set unconnected 0
set sum 0.0
foreach pin [all_registers -clock $clock -clock_pins] {
  if {![eco_is_register $pin]} continue
  set iterm [eco_connected_iterm $pin]
  if {$iterm eq ""} {
    incr unconnected
    continue
  }
  set arrival [eco_arrival $pin]
  set sum [expr {$sum + $arrival}]
  lappend registers [list $iterm $arrival $pin]
}
set mean [expr {$sum / [llength $registers]}]
set arrivals [lmap register $registers {lindex $register 1}]
utl::info FLW 1240 [format "ECO: %s registers from %.1f to %+.1f ps of their mean arrival %.1f ps at the slow corner" \
  $clock [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean]

# The tap buffer or clock gate that a clock pin hangs from, or "" where there is none
proc eco_group_head {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "clk_tap_*" [$driver getName]] || [string match "ICG*" $master]} {
      return $driver
    }
    if {![string match "BUF*" $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc eco_head_input {head} {
  set input [$head findITerm CLK]
  if {$input eq "NULL"} {
    set input [$head findITerm A]
  }
  return $input
}

proc eco_iterm_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The tree stage's delay buffers ahead of a head, nearest first, while each drives only the next
proc eco_pads_above {head} {
  set pads {}
  set net [[eco_head_input $head] getNet]
  while {$net ne "NULL"} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match "clk_pad_*" [$driver getName]] || [llength [$net getITerms]] != 2} break
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
  return $pads
}

# Delays of those buffers of the weakest size on the routed tree, with their input slew.
# A new one placed at a head sees the slew that the head sees now, which ranges from a
# sharp edge behind another buffer to the slow end of a trunk wire.
set ::pad_delays {}
foreach inst [$block getInsts] {
  if {![string match "clk_pad_*" [$inst getName]] || [$inst getMaster] ne $delay_buffer} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] != 2} continue
  set input_pin [get_pins [$inst getName]/A]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ::pad_delays [list [get_property $input_pin slew_max_rise] \
        [expr {[eco_arrival [eco_iterm_pin $iterm]] - [eco_arrival $input_pin]}]]
    }
  }
}

# Delay of a new buffer at an input pin, as that of the buffer whose input slew is nearest
proc eco_pad_delay {pin} {
  set slew [get_property $pin slew_max_rise]
  set best $::stage_delay
  set best_error 1e9
  foreach entry $::pad_delays {
    lassign $entry pad_slew delay
    if {abs($pad_slew - $slew) < $best_error} {
      set best $delay
      set best_error [expr {abs($pad_slew - $slew)}]
    }
  }
  return $best
}

# Groups off as a whole. A late one bypasses as many of its delay buffers as bring it
# nearest the mean; an early one gets as many new ones.
set members [dict create]
set group_pins [dict create]
foreach register $registers {
  lassign $register iterm arrival pin
  set head [eco_group_head $iterm]
  set name [expr {$head eq "" ? "" : [$head getName]}]
  dict lappend members $name [expr {$arrival - $mean}]
  dict lappend group_pins $name $pin
}
set bypasses {}
set pad_inserts {}
set shifts [dict create]
set total_shift 0.0
dict for {name offsets} $members {
  if {$name eq ""} continue
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {abs($offset) <= $window} continue
  set head [$block findInst $name]
  set best_shift 0.0
  set best_count 0
  if {$offset > 0} {
    set input_pin [eco_iterm_pin [eco_head_input $head]]
    set count 0
    foreach pad [eco_pads_above $head] {
      incr count
      set shift [expr {[eco_arrival [get_pins [$pad getName]/A]] - [eco_arrival $input_pin]}]
      if {abs($offset + $shift) < abs($offset + $best_shift) - 3.0} {
        set best_shift $shift
        set best_count $count
      }
    }
    if {$best_count > 0} {
      lappend bypasses [list $name $best_count]
    }
  } else {
    set pad_delay [eco_pad_delay [eco_iterm_pin [eco_head_input $head]]]
    set best_count [expr {int(round(-$offset / $pad_delay))}]
    set best_shift [expr {$best_count * $pad_delay}]
    if {$best_count > 0 && abs($offset + $best_shift) < abs($offset) - 3.0} {
      lappend pad_inserts [list $name $best_count]
    } else {
      set best_shift 0.0
    }
  }
  if {$best_shift != 0.0} {
    dict set shifts $name $best_shift
    set total_shift [expr {$total_shift + $best_shift * [llength $offsets]}]
    utl::info FLW 1241 [format "ECO: clock group %s (%d registers) at %+.1f ps, %s %d delay buffers, predicted %+.1f ps" \
      $name [llength $offsets] $offset [expr {$best_shift < 0 ? "bypassing" : "adding"}] $best_count [expr {$offset + $best_shift}]]
  }
}

# Fine step: a group that stays where it is takes the size of the buffer ahead of its
# head, or of its head where that is a tap buffer, that brings its mean nearest the
# goal. Only a size changes, so the routed wires and their parasitics stay valid and
# the arrivals of each size are measured rather than predicted.
proc eco_group_offset {pins mean} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [eco_arrival $pin]}]
  }
  expr {$sum / [llength $pins] - $mean}
}
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set fine_window 4.0
set goal [expr {$total_shift / [llength $registers]}]
set resizes {}
dict for {name offsets} $members {
  if {$name eq "" || [dict exists $shifts $name]} continue
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {abs($offset - $goal) <= $fine_window} continue
  set head [$block findInst $name]
  set stage [eco_driver [[eco_head_input $head] getNet]]
  if {$stage eq "" || ![string match "clk_pad_*" [$stage getName]]} {
    set stage [expr {[string match "clk_tap_*" $name] ? $head : ""}]
  }
  if {$stage eq ""} continue
  set original [$stage getMaster]
  set best $original
  set best_offset $offset
  foreach size $sizes {
    set master [$db findMaster $size]
    if {$master eq $original} continue
    $stage swapMaster $master
    set trial [eco_group_offset [dict get $group_pins $name] $mean]
    if {abs($trial - $goal) < abs($best_offset - $goal) - 1.0} {
      set best $master
      set best_offset $trial
    }
  }
  $stage swapMaster $original
  if {$best eq $original} continue
  lappend resizes [list [$stage getName] [$best getName]]
  dict set shifts $name [expr {$best_offset - $offset}]
  set total_shift [expr {$total_shift + ($best_offset - $offset) * [llength $offsets]}]
  utl::info FLW 1243 [format "ECO: clock group %s (%d registers) at %+.1f ps, %s %s -> %s, measured %+.1f ps" \
    $name [llength $offsets] $offset [$stage getName] [$original getName] [$best getName] $best_offset]
}
set mean_shift [expr {$total_shift / [llength $registers]}]

# Registers outside the window after those shifts, by leaf
set late_groups [dict create]
set early_groups [dict create]
set heads [dict create]
foreach register $registers {
  lassign $register iterm arrival pin
  set head [eco_group_head $iterm]
  set shift 0.0
  if {$head ne "" && [dict exists $shifts [$head getName]]} {
    set shift [dict get $shifts [$head getName]]
  }
  set offset [expr {$arrival - $mean + $shift - $mean_shift}]
  set leaf [[$iterm getNet] getName]
  dict set heads $leaf [list $head $shift]
  if {$offset < -$window} {
    dict lappend early_groups $leaf [list $iterm $offset $pin]
  } elseif {$offset > $window} {
    dict lappend late_groups $leaf [list $iterm $offset $pin]
  }
}

# A late group taps its tree further up: from the input net of the buffer that many
# levels above its leaf, without passing its head, where a light buffer of its own (or
# for a few registers, the bare net) brings it nearest the mean. The delay of a new
# buffer is taken from one with a single load, so one that drives a group must land
# well inside the window.
set taps {}
set stayed 0
dict for {leaf group} $late_groups {
  set iterms [lmap member $group {lindex $member 0}]
  set offsets [lmap member $group {lindex $member 1}]
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  lassign [dict get $heads $leaf] head shift
  set net [$block findNet $leaf]
  set best ""
  set best_error [expr {$offset - 3.0}]
  for {set level 1} {$level <= 4} {incr level} {
    set driver [eco_driver $net]
    if {$driver eq "" || $driver eq $head || ![string match "BUF*" [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set input_pin [get_pins -quiet "[$driver getName]/A"]
    if {$input eq "NULL" || $input_pin eq ""} break
    set net [$input getNet]
    if {$net eq "NULL"} break
    set bare [expr {[eco_arrival $input_pin] - $mean + $shift - $mean_shift}]
    set buffered [expr {$bare + [eco_pad_delay $input_pin]}]
    if {abs($buffered) < $best_error && abs($buffered) <= $window / 2} {
      set best [list $net 1]
      set best_error [expr {abs($buffered)}]
    }
    if {[llength $iterms] <= 4 && abs($bare) < $best_error} {
      set best [list $net 0]
      set best_error [expr {abs($bare)}]
    }
    if {$buffered < -$window} break
  }
  if {$best eq ""} {
    incr stayed [llength $iterms]
    continue
  }
  lappend taps [list {*}$best $iterms]
}

# An early group goes behind as many light buffers as bring it well inside the window.
set chains {}
dict for {leaf group} $early_groups {
  set iterms [lmap member $group {lindex $member 0}]
  set offsets [lmap member $group {lindex $member 1}]
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set delay [eco_pad_delay [lindex $group 0 2]]
  set stages [expr {int(round(-$offset / $delay))}]
  if {$stages > 0 && abs($offset + $stages * $delay) <= $window / 2} {
    lappend chains [list $leaf $iterms $stages]
  } else {
    incr stayed [llength $iterms]
  }
}
utl::info FLW 983 [format "ECO: %d groups bypass delay buffers, %d get new ones, %d are resized; by leaf %d late groups tap higher, %d early groups go behind buffers, %d registers outside the window stay; %d clock pins without a net" \
  [llength $bypasses] [llength $pad_inserts] [llength $resizes] [llength $taps] [llength $chains] $stayed $unconnected]

# Clock pins whose slew is high get a buffer beside them, fed from their leaf.
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $clock_slew_limit || ![eco_is_register $pin]} continue
  set iterm [eco_connected_iterm $pin]
  if {$iterm eq ""} continue
  lappend slow_sinks $iterm
  utl::info FLW 984 [format "ECO: clock pin %s slew %.1f ps at the slow corner" [get_full_name $pin] $slew]
}
set clock_edits [expr {[llength $bypasses] + [llength $pad_inserts] + [llength $resizes] + [llength $taps] + [llength $chains] + [llength $slow_sinks]}]

# Rounds of repair, routing and extraction
#
# Each round repairs what the parasitics of the layout show, routes the touched nets
# again and extracts the result for the next one. Hold waits for the second round when
# the clock tree has been edited, because the new clock nets carry no parasitics until
# they are routed and extracted.
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/6_eco.spef
set edited 0
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [eco_violations] slews capacitances hold
  set tree [expr {$round == 1 && $clock_edits > 0}]
  utl::info FLW 985 [format "ECO round %d: %d slew and %d capacitance violations, worst hold slack %.1f ps" \
    $round $slews $capacitances $hold]
  if {!$tree && $slews == 0 && $capacitances == 0 && $hold >= 0.0} {
    utl::info FLW 989 "ECO round $round: nothing left to repair"
    break
  }

  # Edits; cells already placed stay where they are.
  remove_fillers
  set edited 1
  set locked {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  global_route -start_incremental

  set touched {}
  if {$tree} {
    foreach bypass $bypasses {
      lassign $bypass name count
      set head [$block findInst $name]
      set pads [lrange [eco_pads_above $head] 0 [expr {$count - 1}]]
      set above [[[lindex $pads end] findITerm A] getNet]
      set input [eco_head_input $head]
      $input disconnect
      $input connect $above
      lappend touched [$above getName]
      foreach pad $pads {
        set output [[$pad findITerm Y] getNet]
        odb::dbInst_destroy $pad
        if {[llength [$output getITerms]] == 0} {
          odb::dbNet_destroy $output
        }
      }
    }
    foreach insert $pad_inserts {
      lassign $insert name count
      set head [$block findInst $name]
      set input [eco_head_input $head]
      lappend touched [[$input getNet] getName]
      eco_buffer_chain [$input getNet] [list $input] $count
    }
    foreach resize $resizes {
      lassign $resize name master
      [$block findInst $name] swapMaster [$db findMaster $master]
    }
    foreach tap $taps {
      lassign $tap net buffered iterms
      foreach iterm $iterms {
        lappend touched [[$iterm getNet] getName]
      }
      lappend touched [$net getName]
      set leaves [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
      if {$buffered} {
        eco_buffer_chain $net $iterms 1
      } else {
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
      }
      foreach leaf $leaves {
        lappend touched {*}[eco_remove_unloaded [$block findNet $leaf]]
      }
    }
    foreach chain $chains {
      lassign $chain leaf iterms stages
      set net [$block findNet $leaf]
      lappend touched $leaf
      eco_buffer_chain $net $iterms $stages
    }
    foreach iterm $slow_sinks {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend touched [$net getName]
      eco_buffer_chain $net [list $iterm] 1
    }
  }

  set split 0
  if {$round > 1 && $slews > 0} {
    set split [eco_split_slow_sinks]
  }
  lassign [eco_upsize_drivers] upsized unresizable
  set design_buffers 0
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set design_buffers [rsz::repair_design_buffer_count]
  }
  set hold_buffers 0
  if {!$tree && $hold < 0.0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
    set hold_buffers [rsz::hold_buffer_count]
  }

  # New and resized cells move; the others stay locked.
  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  if {[llength $changed] == 0} {
    global_route -end_incremental
    utl::warn FLW 992 "ECO round $round: no cell could be changed ($unresizable violators without a driver to size)"
    break
  }

  # Nets whose pins changed lose their wires and are routed again.
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  # Neighbours of changed cells lose their wires too: a pin beside a new cell can lose
  # the access point of its old route, and the router then stops (DRT-1231). Cells are
  # found through 2 um buckets; a neighbour is a cell within 0.5 um of a changed one.
  set bucket [expr {2 * $dbu}]
  set halo [expr {$dbu / 2}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
  }
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set bx [expr {[$box xMin] / $bucket}]
    set by [expr {[$box yMin] / $bucket}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $buckets $key]} continue
        foreach other [dict get $buckets $key] {
          set obox [$other getBBox]
          if {[$obox xMin] > [$box xMax] + $halo || [$obox xMax] < [$box xMin] - $halo} continue
          if {[$obox yMin] > [$box yMax] + $halo || [$obox yMax] < [$box yMin] - $halo} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              lappend touched [$net getName]
            }
          }
          incr neighbours
        }
      }
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    eco_restore_rule $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set wireless [eco_wireless_nets]
  foreach net $wireless {
    eco_restore_rule $net
  }
  eco_mark_for_route $wireless
  global_route -end_incremental

  set report $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
  detailed_route -output_drc $report -verbose 1
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if {$markers > 0} {
    utl::warn FLW 993 "ECO round $round: detailed route left $markers violations (see $report)"
  }

  # Extraction of the routed result, read at each corner as in the final report
  extract_copy $::env(RESULTS_DIR)/6_eco_copy.odb $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(TOP_SDC)

  utl::info FLW 986 [format "ECO round %d: %d clock buffers, %d nets split for slew, %d drivers upsized, %d buffers from repair_design, %d hold buffers, %d cells added and %d resized in all; %d cells beside them, %d nets routed again, %d nets without a wire before routing" \
    $round [expr {$tree ? $::eco_clock_buffers : 0}] $split $upsized $design_buffers $hold_buffers $added $resized $neighbours $rerouted [llength $wireless]]
  eco_summary "round $round"
}

lassign [eco_violations] slews capacitances hold
if {$slews > 0 || $capacitances > 0 || $hold < 0.0} {
  utl::warn FLW 994 [format "ECO: %d slew and %d capacitance violations and hold slack %.1f ps remain" \
    $slews $capacitances $hold]
}
eco_summary "result"
if {!$edited} {
  eco_restore_rules
  utl::info FLW 987 "ECO: nothing to mend; the database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

# Nets still without a wire get one more pass of both routers before the fill.
set unrouted [eco_wireless_nets]
if {[llength $unrouted]} {
  utl::warn FLW 996 "ECO: [llength $unrouted] nets without a wire after the rounds; routing them"
  global_route -start_incremental
  foreach net $unrouted {
    eco_restore_rule $net
  }
  eco_mark_for_route $unrouted
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_last.rpt -verbose 1
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
eco_restore_rules
global_connect
set unrouted [eco_wireless_nets]
if {[llength $unrouted]} {
  foreach net $unrouted {
    set pins [lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    utl::warn FLW 995 "ECO: net [$net getName] has no wire: [join $pins {, }]"
  }
  utl::error FLW 988 "ECO: [llength $unrouted] nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
