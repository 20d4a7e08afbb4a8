# ORFS settings of the top level

export DESIGN_NAME = ffm_top
export DESIGN_NICKNAME = ffm_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = constraints/ffm_top/func.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# Slices and landing-buffer macros
export TOP_RAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export TOP_RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(TOP_RAM_LEF) $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_RAM_LIB) $(TOP_SLICE_SLOW_LIB)

# Libraries as in the slice: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_RAM_LIB) $(TOP_SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_RAM_LIB) $(TOP_SLICE_FAST_LIB)

# Synthesis, flat, with the slices as Liberty black boxes
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Floorplan
export FLOW_DIR = flow/ffm_top
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_cleanup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Slice rows around the spine
export TOP_CHANNEL = 10.0
export TOP_SPINE = 60.0
export TOP_EDGE_X = 5.0
export TOP_EDGE_Y = 1.0

# Landing-buffer pairs, each around a channel for the macro pins
export TOP_RAM_EDGE = 15.0
export TOP_RAM_CHANNEL = 20.0

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# Two layers a side: 514 ingress pins share 60 um of west edge, and the
# AHB-Lite pins share the 10 um channel between the north slices. North and south
# pins stay off M7, whose supply straps reach the die edge every 2.7 um.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scan_enable_restore.tcl

# Electrical repair with margin, as in the slice
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree: our own trunk along the spine, local trees below its taps, leaves balanced
# after. The slice clock pins get a branch of their own, early by the slices' insertion
# delay; the landing-buffer macros join the register tree. Timing repair waits for the
# budgets that follow the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_timing.tcl
export HOLD_SLACK_MARGIN = 15

# Final report on the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# The slice's layout goes into the top's GDS; the landing-buffer macros have none.
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
