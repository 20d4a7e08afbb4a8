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

# Targets. The window keeps port registers well inside the 47 ps bar. The clock slew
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

# Clock pins of the clock's registers that start or end a path at one of the ports
proc eco_port_registers {clock ports} {
  set pins {}
  foreach port $ports {
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $endpoint]
      if {$cell eq ""} continue
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        lappend pins [get_full_name $pin]
      }
    }
    foreach startpoint [get_fanin -to $port -startpoints_only -flat] {
      if {[get_cells -quiet -of_objects $startpoint] ne ""} {
        lappend pins [get_full_name $startpoint]
      }
    }
  }
  set in_clock [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set in_clock [get_full_name $pin] 1
  }
  set registers {}
  foreach name [lsort -unique $pins] {
    if {![dict exists $in_clock $name]} continue
    set pin [get_pins $name]
    if {[eco_is_register $pin]} {
      lappend registers $pin
    }
  }
  return $registers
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

proc eco_summary {label} {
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
# Sign-off holds the registers on port paths within 5 % of the period of each clock's
# mean register arrival, at every corner. Placement estimates misjudged the routed tree
# by about 20 ps at the west end of the spine, so the balance is finished here: late port
# registers of one leaf are fed by a buffer of their own from higher up the tree, and
# an early group goes behind buffers of its own.
set clock clk
set ports [get_ports {in_valid in_data* in_ready out_valid out_ready out_data* scan_in* scan_out*}]
set sum 0.0
set count 0
foreach pin [all_registers -clock $clock -clock_pins] {
  if {![eco_is_register $pin]} continue
  set arrival [eco_arrival $pin]
  set sum [expr {$sum + $arrival}]
  incr count
}
set mean [expr {$sum / $count}]

set late_groups [dict create]
set early_groups [dict create]
set stayed 0
set unconnected 0
set earliest 0.0
set latest 0.0
foreach pin [eco_port_registers $clock $ports] {
  set iterm [eco_connected_iterm $pin]
  if {$iterm eq ""} {
    incr unconnected
    continue
  }
  set arrival [eco_arrival $pin]
  set offset [expr {$arrival - $mean}]
  set earliest [expr {min($earliest, $offset)}]
  set latest [expr {max($latest, $offset)}]
  if {$offset < -$window} {
    dict lappend early_groups [[$iterm getNet] getName] [list $iterm $offset]
    continue
  }
  if {$offset <= $window} continue
  dict lappend late_groups [[$iterm getNet] getName] [list $iterm $offset]
}

# A late group taps the tree further up: from the input net of the buffer that many
# levels above its leaf for which the buffer's input arrival plus one light buffer
# comes closest to the mean, without passing a clock gate.
set taps {}
dict for {leaf members} $late_groups {
  set iterms {}
  foreach member $members {
    lappend iterms [lindex $member 0]
  }
  set net [$block findNet $leaf]
  set best ""
  set best_error 1e9
  for {set level 1} {$level <= 4} {incr level} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set input_pin [get_pins -quiet "[$driver getName]/A"]
    if {$input eq "NULL" || $input_pin eq ""} break
    set net [$input getNet]
    if {$net eq "NULL"} break
    set predicted [expr {[eco_arrival $input_pin] + $stage_delay - $mean}]
    if {$predicted < -$window} break
    if {abs($predicted) < $best_error} {
      set best $net
      set best_error [expr {abs($predicted)}]
    }
  }
  if {$best eq ""} {
    incr stayed [llength $iterms]
    continue
  }
  lappend taps [list $best $iterms]
}
utl::info FLW 983 [format "ECO: %s mean register arrival %.1f ps at the slow corner; port registers from %.1f to %+.1f ps of it; %d late groups to tap higher, %d late registers without a tap, %d early groups, %d clock pins without a net" \
  $clock $mean $earliest $latest [llength $taps] $stayed [dict size $early_groups] $unconnected]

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
set clock_edits [expr {[llength $taps] + [dict size $early_groups] + [llength $slow_sinks]}]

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
      lappend locked $inst
    }
  }
  global_route -start_incremental

  set touched {}
  if {$tree} {
    foreach tap $taps {
      lassign $tap net iterms
      foreach iterm $iterms {
        lappend touched [[$iterm getNet] getName]
      }
      lappend touched [$net getName]
      eco_buffer_chain $net $iterms 1
    }
    dict for {leaf members} $early_groups {
      set net [$block findNet $leaf]
      if {$net eq "NULL"} continue
      set offsets {}
      set iterms {}
      foreach member $members {
        lappend iterms [lindex $member 0]
        lappend offsets [lindex $member 1]
      }
      set group_mean [expr {([tcl::mathop::+ {*}$offsets]) / [llength $offsets]}]
      set stages [expr {max(1, int(round(-$group_mean / $stage_delay)))}]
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
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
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
