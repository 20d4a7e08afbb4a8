# Port registers near the mean clock arrival
#
# The port budgets count from the mean clock arrival of each clock's registers, and
# sign-off holds the registers on port paths within 5 % of the period of that mean
# (47 ps). After the balance, a port register that is still more than the window
# early, for instance one whose leaf sits at the early end of its group, goes behind
# a buffer of its own with the early registers of its leaf, one buffer a round. The
# window leaves room for the ingress registers, which are clocked a little early on
# purpose. Sourced from cts_timing.tcl with the SDC read and placement parasitics
# estimated.

set ::port_clock_window 30.0
set ::port_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Latest arrival of a register clock pin over the corners, the slow one's (ps)
proc port_clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Mean arrival over all registers of a clock, macros left out (ps)
proc port_clock_is_register {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  expr {![string match "ffm_slice" $master] && ![string match "fakeram*" $master] && ![string match "ICG*" $master]}
}

proc port_clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![port_clock_is_register $pin]} continue
    set sum [expr {$sum + [port_clock_arrival $pin]}]
    incr count
  }
  expr {$sum / $count}
}

# Clock pins of the clock's registers that start or end a path at one of the ports
proc port_clock_registers {clock ports} {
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
    if {![port_clock_is_register $pin]} continue
    lappend registers $pin
  }
  return $registers
}

# One buffer between a leaf net and a group of its sinks, at the group's centre
proc port_clock_delay {leaf iterms index} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  set buffer [odb::dbInst_create $block $::port_clock_buffer clkbuf_port_$index]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_port_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc port_clock_balance {clock ports} {
  set index 0
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set mean [port_clock_mean $clock]
    set groups [dict create]
    set early 0
    set latest -1e9
    foreach pin [port_clock_registers $clock $ports] {
      set arrival [port_clock_arrival $pin]
      set latest [expr {max($latest, $arrival - $mean)}]
      if {$arrival >= $mean - $::port_clock_window} continue
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] $iterm
      incr early
    }
    utl::info FLW 980 [format "Port registers of %s, round %d: mean arrival %.1f ps, %d earlier than %.0f ps before it, latest %.1f ps after it" \
      $clock $round $mean $early $::port_clock_window $latest]
    if {$early == 0} {
      return
    }
    dict for {leaf iterms} $groups {
      port_clock_delay [$block findNet $leaf] $iterms ${clock}_${round}_$index
      incr index
    }
  }
  utl::warn FLW 981 "Port registers of $clock still early after four rounds of delay"
}

set core_ports [get_ports {in_valid in_data* in_ready out_valid out_ready out_data* scan_in* scan_out*}]
port_clock_balance clk $core_ports
