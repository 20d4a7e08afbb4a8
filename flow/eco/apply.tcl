# Functional ECO on a routed database: the cone patch, placement beside its logic with every
# other cell locked, routing of the touched nets, then hold and slew repair on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/extract_copy.tcl
source flow/common/route_wireless.tcl
load_design eco_base.odb eco_base.sdc
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree's root nets carry the clock tree's non-default spacing, which the routed base meets
# only as the foundry spacing beside the rail pins (156 such markers in a fresh router session
# on the top). Left on, each incremental route reworks those nets across the die and stops on
# a pin without an access point far from the patch (DRT-1231). The rule is lifted from the
# nets whose wires stay, given back to a net before it is routed again, and restored on all of
# them before the database is written.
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
# A small hold margin, so that the repair stays on the paths that the patch made: with 10 ps it
# also lengthened the base's own paths at 6 to 10 ps of hold slack.
set hold_margin 2.0
set rounds 3

# Edits written by cone_patch.py

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "ECO: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 972 "ECO: net $name exists already; the base database has been through this ECO"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 973 "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "ECO: instance $name could not be made"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 975 "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net]
  lappend ::eco_touched $net
}

# A tie cell of its own for each constant pin, beside it
proc eco_tie {inst_name pin value} {
  set inst [eco_find_inst $inst_name]
  set name ${inst_name}_tie_$pin
  lassign [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] master_name port
  lassign [$inst getLocation] x y
  eco_cell $name $master_name $x $y
  set net [odb::dbNet_create $::block ${name}_net]
  [[eco_find_inst $name] findITerm $port] connect $net
  eco_connect $inst_name $pin ${name}_net
}

# Name of the net of an input port, made where the base left the port unconnected
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 976 "ECO: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [string map {[ _ ] {}} $name]_port]
    $bterm connect $net
  }
  return [$net getName]
}

proc eco_remove {name} {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::eco_touched [$net getName]
    }
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

# Rounds

# Every placed cell is locked while the new and changed ones are legalized beside it.
proc eco_lock {} {
  set ::eco_locked {}
  set ::eco_masters [dict create]
  foreach inst [$::block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked [$inst getName]
    }
  }
}

proc eco_place {} {
  set changed $::eco_added
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    } elseif {![dict exists $::eco_masters $name] && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
  if {[llength $changed] > 0} {
    detailed_placement
  }
  # by name, because the patch may have removed some
  foreach name $::eco_locked {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  return $changed
}

# Nets on changed cells lose their wires, and so do the nets of cells within 0.5 um of one:
# a pin beside a new cell can lose the access point of its old route (DRT-1231).
proc eco_reroute {changed round} {
  set touched $::eco_touched
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  set bucket [expr {2 * $::dbu}]
  set halo [expr {$::dbu / 2}]
  set buckets [dict create]
  foreach inst [$::block getInsts] {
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
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    # The clock tree stays as it is, but for the leaves that take new registers.
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $::eco_clock_nets $name] < 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    eco_restore_rule $net
    incr rerouted
  }
  eco_mark_for_route [eco_wireless_nets]
  global_route -end_incremental

  set report $::env(REPORTS_DIR)/eco_drc_$round.rpt
  detailed_route -output_drc $report -verbose 1
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if {$markers > 0} {
    utl::warn FLW 977 "ECO round $round: detailed route left $markers violations (see $report)"
  }
  utl::info FLW 978 "ECO round $round: [llength $changed] cells placed, $neighbours beside them, $rerouted nets routed again"
}

proc eco_extract {} {
  extract_copy $::env(RESULTS_DIR)/eco_copy.odb $::env(RESULTS_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
  read_sdc $::env(ECO_SDC)
}

# Slew and capacitance violators on the nets that the patch made or rewired. Only these call
# for repair_design, which would otherwise rework the base's own violators too.
proc eco_patch_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [dict exists $::eco_patch_nets [$db_net getName]]} {
      incr found
    }
  }
  return $found
}

proc eco_summary {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 979 [format "ECO %s, %s corner: setup %.1f ps, hold %.1f ps; %d slew and %d capacitance violations" \
      $label $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
}

# The cone patch
set ::eco_added {}
set ::eco_touched {}
set ::eco_removed {}
remove_fillers
eco_lock
global_route -start_incremental
source $::env(ECO_EDITS)
set flops 0
set ::eco_clock_nets {}
foreach inst $::eco_added {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend ::eco_clock_nets [[$clock getNet] getName]
    incr flops
  }
}
utl::info FLW 980 "ECO: [llength $::eco_added] cells added ($flops registers on existing clock leaves), [llength $::eco_removed] removed"
set ::eco_patch_nets [dict create]
foreach name $::eco_touched {
  dict set ::eco_patch_nets $name 1
}
foreach inst $::eco_added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_patch_nets [$net getName] 1
    }
  }
}
eco_reroute [eco_place] 0
eco_extract
eco_summary "patch"

# Hold, slew and capacitance repair, each round routed and extracted again. Only paths that the
# patch touched should need it, because the base met these targets.
for {set round 1} {$round <= $rounds} {incr round} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set violators [eco_patch_violators]
  if {$hold >= 0.0 && $violators == 0} break
  set ::eco_added {}
  set ::eco_touched {}
  remove_fillers
  eco_lock
  global_route -start_incremental
  if {$violators > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  if {$hold < 0.0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  set changed [eco_place]
  if {[llength $changed] == 0} {
    global_route -end_incremental
    utl::warn FLW 981 "ECO round $round: the repair changed no cell"
    break
  }
  eco_reroute $changed $round
  eco_extract
  eco_summary "round $round"
}

# Nets still without a wire get one more pass of both routers, then fill, and then
# nothing may be left unrouted.
set wireless [eco_wireless_nets]
if {[llength $wireless]} {
  utl::warn FLW 983 "ECO: [llength $wireless] nets without a wire after the rounds; routing them"
  foreach net $wireless {
    eco_restore_rule $net
  }
  global_route -start_incremental
  eco_mark_for_route $wireless
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_last.rpt -verbose 1
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
dict for {name rule} $::kept_rules {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setNonDefaultRule $rule
  }
}
utl::info FLW 984 "ECO: non-default rules of [dict size $::kept_rules] tree nets restored"
global_connect
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 982 "ECO: $unrouted nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
