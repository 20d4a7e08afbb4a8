# Clock arrival spread over the top's own registers at SS, with extracted parasitics
#
# Usage: CLOCK_TREE_NETLIST=final.v CLOCK_TREE_SPEF=SS.spef CLOCK_TREE_SLICE_LIB=ffm_slice_slow.lib [CLOCK_TREE_SDC=func.sdc]
#   sta -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl, from the repository root

set limit_ps 30.0
set judged_clock clk
set reported_clocks {clk hclk}
set excluded_cells {^(ffm_slice|fakeram7_64x256|ICG)}

proc cannot_run {reason} {
  puts "FAIL clock_tree ffm_top: cannot run: $reason"
  exit 2
}

# Any error below, in our code or in a tool command, means the check did not run.
if {[catch {

  foreach name {CLOCK_TREE_NETLIST CLOCK_TREE_SPEF CLOCK_TREE_SLICE_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cannot_run "$name is not set"
    }
  }
  set netlist $::env(CLOCK_TREE_NETLIST)
  set spef $::env(CLOCK_TREE_SPEF)
  set slice_liberty $::env(CLOCK_TREE_SLICE_LIB)
  set constraints [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : "constraints/ffm_top/func.sdc"}]
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

  # SS libraries, as the platform lists them
  set library_dir $flow_home/platforms/asap7/lib/NLDM
  set libraries {}
  foreach threshold {LVT RVT SLVT} {
    lappend libraries \
      $library_dir/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib \
      $library_dir/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz
  }

  # The landing-buffer SRAM has a typical view only, which the SDC derates.
  lappend libraries $library_dir/fakeram7_64x256.lib $slice_liberty

  foreach file [concat $libraries [list $netlist $spef $constraints]] {
    if {![file isfile $file]} {
      cannot_run "no file $file"
    }
  }

  # The platform libraries put timing groups on some output pins, which sta ignores.
  suppress_msg 1212
  if {[catch {
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog $netlist
    link_design ffm_top
  } message]} {
    cannot_run "the netlist did not link: $message"
  }

  # Every cell needs a timing model. Only taps, fill and decaps may stay black boxes.
  set missing {}
  foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {[get_lib_cells -quiet */$reference] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
      lappend missing $reference
    }
  }
  if {[llength $missing]} {
    cannot_run "no timing model for [lrange [lsort -unique $missing] 0 2]"
  }

  # Parasitics, then the SDC. With the tree counted as built, its port budgets refer to the
  # routed tree's mean arrival.
  if {[catch {read_spef $spef} message]} {
    cannot_run "read_spef $spef: $message"
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $constraints} message]} {
    cannot_run "read_sdc $constraints: $message"
  }
  set_propagated_clock [all_clocks]
  foreach clock $reported_clocks {
    if {[get_clocks -quiet $clock] eq ""} {
      cannot_run "$constraints defines no clock $clock"
    }
  }

  # Own registers at their active clock edge. The slices, the landing-buffer macros and the
  # clock gates are sinks of the tree too, but they have their own branches and insertion delay.
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set reference [get_property $instance ref_name]
    if {[regexp $excluded_cells $reference]} {
      continue
    }
    set edge ""
    foreach arc_set [[lindex [get_lib_cells */$reference] 0] timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    if {$edge eq ""} {
      cannot_run "$reference has no clock to output arc"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      cannot_run "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      cannot_run "no $edge arrival at [get_full_name $pin] ($early, $late)"
    }

    # The midpoint of the early and late latency, so the OCV derates of the SDC cancel
    dict lappend arrivals $clock [list [get_full_name $instance] [expr {($early + $late) / 2.0}]]
  }

  # Clock nets without parasitics would make the tree look ideal. Dummy clock loads and unused
  # ports drive nothing, so only drivers whose net reaches a clock pin count.
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    cannot_run "no count in the parasitic annotation report"
  }
  set bare_clock_nets {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[sta::is_clock $load]} {
        lappend bare_clock_nets [get_full_name $net]
        break
      }
    }
  }
  if {[llength $bare_clock_nets]} {
    cannot_run "[llength $bare_clock_nets] clock nets without parasitics in $spef, first [lindex $bare_clock_nets 0]"
  }

  # Figures of each clock
  foreach clock $reported_clocks {
    if {![dict exists $arrivals $clock]} {
      cannot_run "no register of the top is clocked by $clock"
    }
    set ranked [lsort -real -index 1 [dict get $arrivals $clock]]
    set count [llength $ranked]
    set earliest [lindex $ranked 0 1]
    set latest [lindex $ranked end 1]
    set total 0.0
    foreach entry $ranked {
      set total [expr {$total + [lindex $entry 1]}]
    }
    set spread [expr {$latest - $earliest}]
    puts [format "%-5s %5d registers  arrival min %.1f  mean %.1f  max %.1f ps  spread %.1f ps" \
      $clock $count $earliest [expr {$total / $count}] $latest $spread]
    if {$clock ne $judged_clock} {
      continue
    }

    puts "  earliest:"
    foreach entry [lrange $ranked 0 4] {
      puts [format "    %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    puts "  latest:"
    foreach entry [lrange $ranked end-4 end] {
      puts [format "    %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    set figure $spread
    set verdict [format "%s spread %.1f ps over %d registers (arrival %.1f to %.1f ps), at most %.0f ps" \
      $clock $spread $count $earliest $latest $limit_ps]
  }
  puts [format "FIGURE top_clock_spread_ps %.1f" $figure]
  puts "parasitics: $spef, $unannotated_count drivers unannotated, none on a clock net"

  if {$figure > $limit_ps} {
    puts "FAIL clock_tree ffm_top: $verdict"
    exit 1
  }
  puts "PASS clock_tree ffm_top: $verdict"

} message]} {
  cannot_run "error: $message"
}
