# ORFS settings of the slice

export DESIGN_NAME = ffm_slice
export DESIGN_NICKNAME = ffm_slice
export PLATFORM = asap7

export VERILOG_FILES = $(SLICE_VERILOG_FILES)
export SDC_FILE = constraints/ffm_slice/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries: the first threshold gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis. Modules above 500 gate equivalents keep their hierarchy, so each ffm_lane stays
# a module of its own for the accumulate-enable change.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export SLICE_FLOW = flow/ffm_slice
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/die_size.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Core size: utilization of cells, taps and banks over the core. Placed cells and taps came to
# 1.04 times the synthesized area with scan flops on the first placements.
export SLICE_UTILIZATION = 46
export SLICE_AREA_GROWTH = 1.04
export SLICE_M6_BANDS = 6

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk:8
export SCAN_END_EXCLUDE = *stage1_q*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Placement. The resizer leaves a constant net alone, so scan_en is free while it buffers.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/common/scan_enable_free.tcl
export POST_RESIZE_TCL = flow/common/scan_enable_low.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# Electrical repair with margin: an address net to a bank came out of extraction at 341 ps
# of slew against its 320 ps limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree on M5 with strong buffers, built without the banks, which join it afterwards.
# Timing repair waits for the budgets that follow the tree.
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/cts_timing.tcl
export SLICE_SDC = constraints/ffm_slice/func.sdc
export HOLD_SLACK_MARGIN = 15

# Final report on the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_timing.tcl
