# Banks back on the register tree, then port budgets, setup and hold repair

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 971 "net [$net getName] has no driving cell"
}

# Each bank gets a clock buffer of its own at its clock pin, fed from the net ahead of the
# clock gate of its write data registers. The bank is then clocked 30 to 50 ps before those
# registers, which covers most of its 50 ps input hold and gives the read path as much.
set bank_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }

  # Write data register, behind its inverter
  set data [net_driver [[$bank findITerm {wd_in[0]}] getNet]]
  while {[$data findITerm CLK] eq "NULL"} {
    set data [net_driver [[$data findITerm A] getNet]]
  }

  # Up its branch of the tree to the clock gate
  set driver [net_driver [[$data findITerm CLK] getNet]]
  while {[$driver findITerm GCLK] eq "NULL"} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  set source [[$driver findITerm CLK] getNet]

  set clock_pin [$bank findITerm clk]
  set box [$clock_pin getBBox]
  set buffer [odb::dbInst_create $block $bank_buffer clkbuf_bank_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  utl::info FLW 972 "Bank [$bank getName] clocked from [$source getName] ahead of [$driver getName]"
  incr index
}
detailed_placement
source flow/common/scan_reorder.tcl

# The budgets count from the mean clock arrival, which exists only now. ORFS has unset
# SDC_FILE by this stage, so the path comes as SLICE_SDC.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
log_cmd estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper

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

# Tree and timing at both corners
set report $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
