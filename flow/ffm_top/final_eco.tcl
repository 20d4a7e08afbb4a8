# ECO on the routed top, on the extracted parasitics of the final report
#
# 1. Port registers near the mean clock arrival. Sign-off holds the registers on port
#    paths within 5 % of the period of each clock's mean register arrival, at every
#    corner. Placement estimates misjudged the routed tree by about 20 ps at the west
#    end of the spine, so the balance is finished here on the extracted arrivals of the
#    slow corner: the late port registers of one leaf are fed by a buffer of their own
#    from higher up the tree, and an early group goes behind buffers of its own.
# 2. Clock pins whose slew is high get a buffer beside them, fed from their leaf.
# 3. Slew and capacitance repair, then hold repair at both corners.
# Only new cells move; the nets whose pins changed are routed again, then filler.
# The result is 6_1_fill.odb, from which the final report and the GDS are made again.
# Run twice by the flow: the second round sees the first one's extracted result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Targets. The window keeps port registers well inside the 47 ps bar. The clock slew
# bar is 60 ps at the typical corner, about 80 ps at the slow one.
set window 15.0
set stage_delay 22.0
set clock_slew_limit 65.0
set hold_margin 10.0
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc eco_is_register {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  expr {![string match "ffm_slice" $master] && ![string match "fakeram*" $master] && ![string match "ICG*" $master]}
}

# Latest arrival over the corners, the slow one's (ps)
proc eco_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc eco_driver {net} {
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

# A chain of buffers between a leaf net and some of its sinks, at the sinks' centre
set ::eco_index 0
proc eco_buffer_chain {leaf iterms count} {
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
  set source $leaf
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $::delay_buffer_master clkbuf_eco_$::eco_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_eco_$::eco_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
    incr ::eco_index
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $source
  }
}
set ::delay_buffer_master $delay_buffer

# Decisions first, all on the extracted arrivals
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
set earliest 0.0
set latest 0.0
foreach pin [eco_port_registers $clock $ports] {
  set arrival [eco_arrival $pin]
  set offset [expr {$arrival - $mean}]
  set earliest [expr {min($earliest, $offset)}]
  set latest [expr {max($latest, $offset)}]
  set iterm [sta::sta_to_db_pin $pin]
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
  set offsets {}
  set iterms {}
  foreach member $members {
    lappend iterms [lindex $member 0]
    lappend offsets [lindex $member 1]
  }
  set net [$block findNet $leaf]
  set best ""
  set best_error 1e9
  for {set level 1} {$level <= 4} {incr level} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set input_pin [get_pins -quiet "[$driver getName]/A"]
    if {$input_pin eq ""} break
    set predicted [expr {[eco_arrival $input_pin] + $stage_delay - $mean}]
    set net [$input getNet]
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
utl::info FLW 983 [format "ECO: %s mean register arrival %.1f ps at the slow corner; port registers from %.1f to %+.1f ps of it; %d late groups to tap higher, %d late registers without a tap, %d early groups" \
  $clock $mean $earliest $latest [llength $taps] $stayed [dict size $early_groups]]

set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $clock_slew_limit && [eco_is_register $pin]} {
    lappend slow_sinks [sta::sta_to_db_pin $pin]
    utl::info FLW 984 [format "ECO: clock pin %s slew %.1f ps at the slow corner" [get_full_name $pin] $slew]
  }
}

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 985 [format "ECO: worst hold slack %.1f ps" $hold_before]

# Nothing to mend: the database goes on unchanged.
if {[llength $taps] == 0 && [dict size $early_groups] == 0 && [llength $slow_sinks] == 0 && $hold_before >= 0.0} {
  utl::info FLW 989 "ECO: nothing to mend; the database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

# Edits
remove_fillers
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched {}
foreach tap $taps {
  lassign $tap net iterms
  foreach iterm $iterms {
    lappend touched [$iterm getNet]
  }
  lappend touched $net
  eco_buffer_chain $net $iterms 1
}
dict for {leaf members} $early_groups {
  set offsets {}
  set iterms {}
  foreach member $members {
    lappend iterms [lindex $member 0]
    lappend offsets [lindex $member 1]
  }
  set group_mean [expr {([tcl::mathop::+ {*}$offsets]) / [llength $offsets]}]
  set stages [expr {max(1, int(round(-$group_mean / $stage_delay)))}]
  set net [$block findNet $leaf]
  lappend touched $net
  eco_buffer_chain $net $iterms $stages
}
foreach iterm $slow_sinks {
  lappend touched [$iterm getNet]
  eco_buffer_chain [$iterm getNet] [list $iterm] 1
}

repair_design
repair_timing -hold -hold_margin $hold_margin -verbose

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
# Neighbours of new cells lose their wires too: a pin beside a new cell can lose the
# access point of its old route, and the router then stops (DRT-1231). Cells are found
# through 2 um buckets; a neighbour is a cell within 0.5 um of a new one.
set bucket [expr {2 * $dbu}]
set halo [expr {$dbu / 2}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
set neighbours 0
foreach inst $new_cells {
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
            lappend touched $net
          }
        }
        incr neighbours
      }
    }
  }
}
utl::info FLW 988 "ECO: $neighbours cells beside the new ones"
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 986 "ECO: [llength $new_cells] new cells, $rerouted nets to route again"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$arguments
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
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
  utl::error FLW 987 "ECO: $unrouted nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
