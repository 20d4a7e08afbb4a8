# Hand-off check in OpenSTA alone, reading the views as the chip's tools will

set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set check $::env(HANDOFF_CHECK)
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

# What a command reports, with an error as its last line
proc reported {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "$result\n"
  }
  return [string trim $text]
}

proc first_lines {text} {
  set lines [split $text "\n"]
  set shown [join [lrange $lines 0 2] "; "]
  if {[llength $lines] > 3} {
    append shown "; ... [llength $lines] lines"
  }
  return $shown
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The kit's libraries warn of timing groups on output ports, which are not ours to judge.
suppress_msg 1212
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

set netlist $out/$name.v
set text [reported [list read_verilog $netlist]]
append text [reported [list link_design $name]]
if {$text ne ""} {
  fail "netlist $netlist: [first_lines $text]"
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set cells [llength [get_cells *]]

if {$check eq "views"} {

  # Liberty at each corner: it reads, its pins are the netlist's ports, and the clock-to-output
  # falls from slow to fast.
  foreach corner {slow typ fast} {
    set path $out/${name}_$corner.lib
    set text [reported [list read_liberty $path]]
    if {$text ne ""} {
      fail "Liberty $path: [first_lines $text]"
    }
    set cell [get_lib_cells -quiet ${name}_$corner/$name]
    if {![llength $cell]} {
      fail "Liberty $path: no cell $name in library ${name}_$corner"
      continue
    }
    # The writer lists each bus besides its bits, and the supplies as pins without arcs.
    set pins [lmap pin [get_lib_pins -quiet ${name}_$corner/$name/*] { get_property $pin name }]
    set pins [lsort [lmap pin $pins { if {$pin in {VDD VSS} || "$pin\[0\]" in $pins} continue; set pin }]]
    if {$pins ne $ports} {
      fail "Liberty $path: [llength $pins] pins against [llength $ports] ports in the netlist"
    }
    set delays {}
    foreach {-> values} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)} [read_text $path]] {
      lappend delays [lindex [split $values ,] 0]
    }
    if {![llength $delays]} {
      fail "Liberty $path: no clock-to-output arc"
      continue
    }
    set clock_to_output($corner) [tcl::mathfunc::max {*}$delays]
  }
  if {[array size clock_to_output] == 3} {
    if {!($clock_to_output(slow) > $clock_to_output(typ) && $clock_to_output(typ) > $clock_to_output(fast))} {
      fail "Liberty: the longest clock-to-output does not fall from slow to fast: [array get clock_to_output]"
    }
    lappend notes [format "Liberty slow, typ, fast: clock-to-output %.1f, %.1f, %.1f ps" \
      $clock_to_output(slow) $clock_to_output(typ) $clock_to_output(fast)]
  }

  # Parasitics at each corner: every net found, and none left out that has a load
  foreach corner {SS TT FF} {
    set path $out/${name}_$corner.spef
    set text [reported [list read_spef $path]]
    if {$text ne ""} {
      fail "SPEF $path: [first_lines $text]"
      continue
    }
    set text [reported {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
      fail "SPEF $path: no annotation report"
      continue
    }
    if {$partial} {
      fail "SPEF $path: $partial drivers partly annotated"
    }
    set loaded {}
    foreach line [lrange [split $text "\n"] 1 $unannotated] {
      set driver [string trim $line]
      if {[llength [get_pins -quiet $driver]]} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
      } elseif {[llength [get_ports -quiet $driver]]} {
        set net [get_nets -quiet $driver]
      } else {
        lappend loaded $driver
        continue
      }
      if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $driver
      }
    }
    if {[llength $loaded]} {
      fail "SPEF $path: [llength $loaded] loaded nets without parasitics, for example [lindex $loaded 0]"
    }
    lappend notes "SPEF $corner: $unannotated drivers without a load left out"
  }

  # Netlist with supply pins: the same cells, plus VDD and VSS. Only the macros, whose
  # Liberty has no supply pins, may leave them unmatched.
  set text [reported [list read_verilog $out/$name.pg.v]]
  append text [reported [list link_design $name]]
  set other {}
  foreach line [split $text "\n"] {
    if {[regexp {instance \\?(\S+)\s+port (VDD|VSS) not found} $line -> instance]} {
      set cell [get_cells -quiet $instance]
      if {[llength $cell] && ![string match "*_ASAP7_75t_*" [get_property $cell ref_name]]} {
        continue
      }
    }
    if {$line ne ""} {
      lappend other $line
    }
  }
  if {[llength $other]} {
    fail "netlist $out/$name.pg.v: [first_lines [join $other \n]]"
  }
  set pg_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  if {$pg_ports ne [lsort [concat $ports VDD VSS]]} {
    fail "netlist $out/$name.pg.v: ports differ from $netlist plus VDD and VSS"
  }
  if {[llength [get_cells *]] != $cells} {
    fail "netlist $out/$name.pg.v: [llength [get_cells *]] cells against $cells in $netlist"
  }
  lappend notes "netlists $cells cells, [llength $ports] ports"

} else {

  # The constraints stand alone: standard commands, object queries and plain numbers only
  set sdc $out/${name}_$check.sdc
  set allowed {create_clock create_generated_clock current_design set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing set_drive
    set_driving_cell set_false_path set_input_delay set_input_transition set_load set_max_capacitance
    set_max_delay set_max_fanout set_max_transition set_min_delay set_multicycle_path set_output_delay
    set_propagated_clock set_timing_derate}
  set queries {get_cells get_clocks get_lib_cells get_nets get_pins get_ports list}
  regsub -all {\\\n} [read_text $sdc] { } text
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    # Names are braced, and only what lies outside the braces can call or substitute.
    regsub -all {\{[^{}]*\}} $line {} bare
    set command [lindex [split [string trim $bare]] 0]
    if {$command ni $allowed} {
      fail "$sdc command $number: $command is not a plain SDC command"
    }
    foreach {-> query} [regexp -all -inline {\[\s*(\S+)} $bare] {
      if {$query ni $queries} {
        fail "$sdc command $number: \[$query is not an object query"
      }
    }
    if {[regexp {\$|::|\\} $bare]} {
      fail "$sdc command $number: a substitution or a namespace outside braces"
    }
    if {[llength $failures] > 10} {
      break
    }
  }

  # Read into the netlist: nothing unmatched, and written out again it gives the same constraints
  set text [reported [list read_sdc $sdc]]
  if {$text ne ""} {
    fail "SDC $sdc with $netlist: [first_lines $text]"
  }
  set again $::env(REPORTS_DIR)/${name}_$check.sdc
  write_sdc -no_timestamp $again
  set commands {}
  foreach path [list $sdc $again] {
    regsub -all {\\\n} [read_text $path] { } text
    lappend commands [lsort -unique [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(#|$)}]]
  }
  lassign $commands delivered read_back
  if {$delivered ne $read_back} {
    set lost [lmap command $delivered { if {$command in $read_back} continue; set command }]
    set gained [lmap command $read_back { if {$command in $delivered} continue; set command }]
    fail "SDC $sdc: [llength $lost] commands lost and [llength $gained] changed or added when read into\
      the netlist, for example [lindex [concat $lost $gained] 0]"
  }
  lappend notes "$check constraints: [llength $delivered] commands read back whole"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL handoff $name $check: $failure"
  }
  exit 1
}
puts "PASS handoff $name $check: [join $notes {; }]"
