# Slice: ORFS stages under build/ffm_slice, each redone when the content of its inputs changes

SLICE_BUILD := build/ffm_slice
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_STAMPS := $(SLICE_BUILD)/stamps

ifeq ($(origin SLICE_VERILOG_FILES),undefined)
SLICE_VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ffm_slice.json"))["files"]))')
endif

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ffm_slice/config.mk \
	WORK_HOME=$(SLICE_BUILD) \
	RESULTS_DIR=$(SLICE_RESULTS) \
	LOG_DIR=$(SLICE_BUILD)/logs \
	REPORTS_DIR=$(SLICE_BUILD)/reports \
	OBJECTS_DIR=$(SLICE_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	SLICE_VERILOG_FILES='$(SLICE_VERILOG_FILES)'

SLICE_SETTINGS = $(NUM_CORES) $(SLICE_DONT_USE) $(SLICE_VERILOG_FILES)

# Inputs of each stage
SLICE_SYNTH_INPUTS = designs/ffm_slice.json $(SLICE_VERILOG_FILES) \
	$(wildcard constraints/ffm_slice/*.sdc) flow/ffm_slice/config.mk
SLICE_FLOORPLAN_INPUTS = flow/ffm_slice/config.mk flow/ffm_slice/die_size.tcl flow/ffm_slice/floorplan.tcl \
	flow/ffm_slice/macros.tcl flow/ffm_slice/tapcell.tcl flow/ffm_slice/pdn.tcl flow/ffm_slice/pdn_check.tcl \
	flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS = flow/ffm_slice/config.mk flow/common/scan_stitch.tcl flow/common/scan_enable_free.tcl \
	flow/common/scan_enable_low.tcl flow/ffm_slice/place_repair.tcl
SLICE_CTS_INPUTS = flow/ffm_slice/config.mk flow/ffm_slice/cts_setup.tcl flow/ffm_slice/cts_timing.tcl \
	flow/common/scan_reorder.tcl flow/common/scan_enable_free.tcl flow/common/scan_enable_low.tcl \
	$(wildcard constraints/ffm_slice/*.sdc)
SLICE_ROUTE_INPUTS = flow/ffm_slice/config.mk
SLICE_FINAL_INPUTS = flow/ffm_slice/config.mk flow/ffm_slice/final_timing.tcl
SLICE_VIEWS_INPUTS = flow/ffm_slice/views.tcl flow/ffm_slice/abstract.tcl \
	constraints/ffm_slice/views.sdc constraints/ffm_slice/common.sdc

# A stamp holds the hash of its stage's inputs and is rewritten only when the hash changes.
define slice_stamp
$(SLICE_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(SLICE_SETTINGS)'; sha256sum $$(SLICE_$(2)_INPUTS); } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "slice $(1): inputs changed"; fi
endef

$(eval $(call slice_stamp,synth,SYNTH))
$(eval $(call slice_stamp,floorplan,FLOORPLAN))
$(eval $(call slice_stamp,place,PLACE))
$(eval $(call slice_stamp,cts,CTS))
$(eval $(call slice_stamp,route,ROUTE))
$(eval $(call slice_stamp,final,FINAL))
$(eval $(call slice_stamp,views,VIEWS))

# Stages
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.hash
	$(SLICE_ORFS) do-yosys-canonicalize
	$(SLICE_ORFS) do-yosys
	$(SLICE_ORFS) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.hash
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.hash
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.hash
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route.hash
	$(SLICE_ORFS) do-route

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/final.hash
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

# Views for the top: Liberty at each corner, each written in a session of its own, the slice's
# clock insertion delay at each corner, and the LEF abstract
SLICE_VIEWS = $(SLICE_RESULTS)/ffm_slice.lef $(SLICE_RESULTS)/clock_insertion.txt \
	$(foreach corner,slow typ fast,$(SLICE_RESULTS)/ffm_slice_$(corner).lib)

$(SLICE_VIEWS) &: $(SLICE_RESULTS)/6_final.gds $(SLICE_STAMPS)/views.hash
	echo "# corner, mean clock arrival at the registers from the clk pin (ns)" >$(SLICE_RESULTS)/clock_insertion.txt
	for corner in slow typ fast; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=flow/ffm_slice/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    SLICE_VIEW_CORNER=$$corner || exit 1; \
	done
	$(SLICE_ORFS) run RUN_SCRIPT=flow/ffm_slice/abstract.tcl RUN_LOG_NAME_STEM=7_abstract

# Files named in the sign-off configuration
$(SLICE_BUILD)/synth.v: $(SLICE_RESULTS)/1_synth.odb
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds &: $(SLICE_RESULTS)/6_final.gds
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_BUILD)/final.odb
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views \
	slice-check slice-early slice-ci
slice: slice-final slice-views
slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/synth.v
slice-views: $(SLICE_VIEWS)

# Floorplan and scan targets on the placed database
slice-check: $(SLICE_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.odb

# Constraints and taps of the placed database
slice-early: $(SLICE_RESULTS)/3_place.odb
	signoff run signoff/ffm_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(SLICE_BUILD)/early

# Continuous integration: the flow through placement, then both checks of the placed slice
slice-ci: slice-check slice-early

all: slice
