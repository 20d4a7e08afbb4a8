# Landing-buffer macros back on the register tree, then port budgets, setup and hold repair

set block [ord::get_db_block]

# Leaves of the wide local trees regrouped by place
source $::env(FLOW_DIR)/clock_leaves.tcl

# Each macro gets a clock buffer of its own at its clock pin, fed from the trunk buffer
# of its half of the spine. clock_balance.tcl then delays it to clock the macro a
# little ahead of the registers, which covers most of the macro's 50 ps input hold.
set ram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set index 0
foreach ram [$block getInsts] {
  if {![string match "fakeram7_*" [[$ram getMaster] getName]]} {
    continue
  }
  set clock_pin [$ram findITerm clk]
  set box [$clock_pin getBBox]
  set side [expr {[$box xMin] < $centre_x ? "west" : "east"}]
  set source [$block findNet clk_trunk_${side}_net]
  set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_ram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  utl::info FLW 972 "Macro [$ram getName] clocked from [$source getName]"
  incr index
}
detailed_placement

# The budgets count from the mean clock arrival, which exists only now. ORFS has unset
# SDC_FILE by this stage, so the path comes as TOP_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
log_cmd estimate_parasitics -placement

# Leaves level with each other, ingress registers a little ahead, slices early by their insertion
source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement
log_cmd estimate_parasitics -placement

# Port registers still early go behind delay buffers of their own
source $::env(FLOW_DIR)/port_clock.tcl
detailed_placement
log_cmd estimate_parasitics -placement

# Scan chains in the order of the tree's leaves
source flow/common/scan_reorder.tcl
log_cmd estimate_parasitics -placement

# Clock latency with the slices' registers counted behind their clk pins, at each corner
set report $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency -include_internal_latency > $report
report_clock_skew -include_internal_latency >> $report

# Slew with more margin than the flow's 20 %: the dispatcher's bus nets to the four slices
# (about 160 um, four slice pins) routed at 0.83 to 1.08 of the 320 ps limit at SS after
# the placement estimate had passed them.
repair_design -slew_margin 35 -cap_margin 20

# Setup and hold at both corners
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
