# Top level: ORFS stages under build/ffm_top, each redone when the content of its inputs changes

TOP_BUILD := build/ffm_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_STAMPS := $(TOP_BUILD)/stamps

TOP_VERILOG_FILES ?= rtl/common/ffm_sram_64x256.sv rtl/common/ffm_clock_gate.sv rtl/common/ffm_sync2.sv \
	$(sort $(wildcard rtl/top/*.sv))

# Views of the hardened slice; the top reads it as a macro.
TOP_SLICE_VIEWS ?= build/ffm_slice/results
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/ffm_slice.lef
TOP_SLICE_SLOW_LIB ?= $(TOP_SLICE_VIEWS)/ffm_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/ffm_slice_fast.lib
TOP_SLICE_GDS ?= build/ffm_slice/final.gds

# Same cell choice as the slice: the platform sets DONT_USE_CELLS itself, and DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ffm_top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TOP_VERILOG_FILES='$(TOP_VERILOG_FILES)' \
	TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	TOP_SLICE_SLOW_LIB=$(TOP_SLICE_SLOW_LIB) \
	TOP_SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) \
	TOP_SLICE_GDS=$(TOP_SLICE_GDS)

TOP_SETTINGS = $(NUM_CORES) $(TOP_DONT_USE) $(TOP_VERILOG_FILES)

# Inputs of each stage
TOP_SLICE_FILES = $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB)
TOP_SYNTH_INPUTS = $(TOP_VERILOG_FILES) $(wildcard constraints/ffm_top/*.sdc) flow/ffm_top/config.mk $(TOP_SLICE_FILES)
TOP_FLOORPLAN_INPUTS = flow/ffm_top/config.mk flow/ffm_top/die_size.tcl flow/ffm_top/macros.tcl \
	flow/ffm_top/pdn.tcl flow/ffm_top/pdn_cleanup.tcl flow/ffm_top/floorplan.tcl flow/common/scan_swap.tcl \
	$(wildcard constraints/ffm_top/*.sdc)
TOP_PLACE_INPUTS = flow/ffm_top/config.mk flow/ffm_top/scan_stitch.tcl flow/ffm_top/pins.tcl \
	flow/ffm_top/scan_enable.tcl flow/ffm_top/scan_enable_restore.tcl
TOP_CTS_INPUTS = flow/ffm_top/config.mk flow/ffm_top/clock_trunk.tcl flow/ffm_top/cts_timing.tcl flow/ffm_top/clock_leaves.tcl flow/ffm_top/clock_balance.tcl \
	flow/ffm_top/port_clock.tcl flow/common/scan_reorder.tcl $(TOP_SLICE_VIEWS)/clock_insertion.txt \
	flow/common/scan_enable_free.tcl flow/common/scan_enable_low.tcl $(wildcard constraints/ffm_top/*.sdc)
TOP_ROUTE_INPUTS = flow/ffm_top/config.mk
TOP_FINAL_INPUTS = flow/ffm_top/config.mk flow/ffm_top/final_timing.tcl flow/ffm_top/final_eco.tcl flow/common/extract_copy.tcl flow/common/route_wireless.tcl $(TOP_SLICE_GDS)

# A stamp holds the hash of its stage's inputs and is rewritten only when the hash changes.
define top_stamp
$(TOP_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(TOP_SETTINGS)'; sha256sum $$(TOP_$(2)_INPUTS); } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

$(eval $(call top_stamp,synth,SYNTH))
# The slice's views and GDS are built first where missing; their content, not their date,
# decides whether a stage is redone.
$(TOP_STAMPS)/synth.hash: | $(TOP_SLICE_FILES)
$(TOP_STAMPS)/cts.hash: | $(TOP_SLICE_VIEWS)/clock_insertion.txt
$(TOP_STAMPS)/final.hash: | $(TOP_SLICE_GDS)
$(eval $(call top_stamp,floorplan,FLOORPLAN))
$(eval $(call top_stamp,place,PLACE))
$(eval $(call top_stamp,cts,CTS))
$(eval $(call top_stamp,route,ROUTE))
$(eval $(call top_stamp,final,FINAL))

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) do-yosys
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) do-route

# The final report, then the ECO on the routed database, the final report again on its
# result (extraction at each corner), then the GDS. The ECO runs once and loops inside:
# it repairs, routes the touched nets and extracts the result, up to four rounds, until
# the extraction shows no slew, capacitance or hold violation.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ffm_top/final_eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds

# Files named in the sign-off configuration
$(TOP_BUILD)/synth.v: $(TOP_RESULTS)/1_synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_BUILD)/placed.odb: $(TOP_RESULTS)/3_place.odb
	cp $< $@

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds &: $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-final top-timing top-early
top: top-final
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.odb

# Placed timing of both modes: setup at the slow corner, hold at the fast one
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) TOP_TIMING_DIR=$(CURDIR)/$(TOP_BUILD)/timing RUN_SCRIPT=$(CURDIR)/flow/ffm_top/timing.tcl run

# Constraints and taps of the placed database
top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/ffm_top.toml --early $(TOP_BUILD)/placed.odb --out $(TOP_BUILD)/early

