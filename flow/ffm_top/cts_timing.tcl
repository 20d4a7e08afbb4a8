# Landing-buffer macros back on the register tree, then port budgets, setup and hold repair

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 971 "net [$net getName] has no driving cell"
}

# Each macro gets a clock buffer of its own at its clock pin, fed from the net ahead of
# the clock gate of its write data register, as in the slice. The macro is then clocked
# 30 to 50 ps before that register, which covers most of its 50 ps input hold.
set ram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach ram [$block getInsts] {
  if {![string match "fakeram7_*" [[$ram getMaster] getName]]} {
    continue
  }

  # Write data register, behind its inverter
  set data [net_driver [[$ram findITerm {wd_in[0]}] getNet]]
  while {[$data findITerm CLK] eq "NULL"} {
    set data [net_driver [[$data findITerm A] getNet]]
  }

  # Up its branch of the tree to the clock gate
  set driver [net_driver [[$data findITerm CLK] getNet]]
  while {[$driver findITerm GCLK] eq "NULL"} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  set source [[$driver findITerm CLK] getNet]

  set clock_pin [$ram findITerm clk]
  set box [$clock_pin getBBox]
  set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_ram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  utl::info FLW 972 "Macro [$ram getName] clocked from [$source getName] ahead of [$driver getName]"
  incr index
}
detailed_placement

# The budgets count from the mean clock arrival, which exists only now. ORFS has unset
# SDC_FILE by this stage, so the path comes as TOP_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
log_cmd estimate_parasitics -placement

# Port registers at the early end of the tree go behind delay buffers of their own
source $::env(FLOW_DIR)/port_clock.tcl
detailed_placement
log_cmd estimate_parasitics -placement

# Clock latency with the slices' registers counted behind their clk pins, at each corner
set report $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency -include_internal_latency > $report
report_clock_skew -include_internal_latency >> $report

# Setup and hold at both corners. Hold takes about 3,700 buffers, more than the resizer's
# default ceiling of a fifth of the instances: about 1,500 sit on the ingress data inputs,
# whose minimum input delay of 0 counts from the mean clock arrival, and most of the rest
# on scan-in pins between registers of different clock-gate branches.
repair_timing_helper -max_buffer_percent 40

# Hold of scan_en's own paths, which the functional constraints hold low. Hold checks do not
# depend on the period, so this pass stands for the shift mode. Its setup at the functional
# period fails and does not count, because scan_en only switches at the 10 ns shift clock.
source flow/common/scan_enable_free.tcl
repair_timing_helper -hold -allow_setup_violations
report_worst_slack -min -digits 1
source flow/common/scan_enable_low.tcl

detailed_placement
utl::info FLW 970 "Placement violations [check_placement -verbose]."
log_cmd estimate_parasitics -placement

# Tree and timing at both corners, after repair
report_clock_latency -include_internal_latency >> $report
report_clock_skew -include_internal_latency >> $report
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
