# Revision B: ECO 1 on the routed slice and ECO 2 on the routed top, each a script on the frozen
# database, with the RTL and bench changes of eco/ applied to a copy of the sources.
# Each stage is redone when the content of its inputs changes.

ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/src_b
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))

# Routed revision A databases, read and never written
ECO1_BASE ?= $(SLICE_BUILD)
ECO2_BASE ?= $(TOP_BUILD)

ECO1_BUILD := $(ECO_BUILD)/ffm_slice
ECO1_RESULTS := $(ECO1_BUILD)/results
ECO2_BUILD := $(ECO_BUILD)/ffm_top
ECO2_RESULTS := $(ECO2_BUILD)/results

# The patches change files and add none, so each level synthesizes the copies of its base files.
ECO1_VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(SLICE_VERILOG_FILES))
ECO2_VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(TOP_VERILOG_FILES))

# The revision B top takes the ECO 1 slice.
ECO2_SLICE_LEF := $(ECO1_RESULTS)/ffm_slice.lef
ECO2_SLICE_SLOW_LIB := $(ECO1_RESULTS)/ffm_slice_slow.lib
ECO2_SLICE_FAST_LIB := $(ECO1_RESULTS)/ffm_slice_fast.lib
ECO2_SLICE_GDS := $(ECO1_BUILD)/final.gds

ECO_LIBERTY := $(filter-out %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*))
ECO1_MACRO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
ECO2_MACRO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(ECO2_SLICE_SLOW_LIB)

ECO1_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ffm_slice/config.mk \
	WORK_HOME=$(ECO1_BUILD) \
	RESULTS_DIR=$(ECO1_RESULTS) \
	LOG_DIR=$(ECO1_BUILD)/logs \
	REPORTS_DIR=$(ECO1_BUILD)/reports \
	OBJECTS_DIR=$(ECO1_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	SLICE_VERILOG_FILES='$(ECO1_VERILOG_FILES)'

ECO2_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ffm_top/config.mk \
	WORK_HOME=$(ECO2_BUILD) \
	RESULTS_DIR=$(ECO2_RESULTS) \
	LOG_DIR=$(ECO2_BUILD)/logs \
	REPORTS_DIR=$(ECO2_BUILD)/reports \
	OBJECTS_DIR=$(ECO2_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TOP_VERILOG_FILES='$(ECO2_VERILOG_FILES)' \
	TOP_SLICE_LEF=$(ECO2_SLICE_LEF) \
	TOP_SLICE_SLOW_LIB=$(ECO2_SLICE_SLOW_LIB) \
	TOP_SLICE_FAST_LIB=$(ECO2_SLICE_FAST_LIB) \
	TOP_SLICE_GDS=$(ECO2_SLICE_GDS)

# Inputs of each stage. Those of the syntheses are the patched copies, hashed once they are made.
ECO_SOURCES_INPUTS = $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv designs/*.json) $(ECO_PATCHES) flow/eco/source_tree.py
ECO1_SYNTH_INPUTS = $(ECO1_VERILOG_FILES) $(wildcard constraints/ffm_slice/*.sdc) flow/ffm_slice/config.mk
ECO2_SYNTH_INPUTS = $(ECO2_VERILOG_FILES) $(wildcard constraints/ffm_top/*.sdc) flow/ffm_top/config.mk \
	$(ECO2_SLICE_LEF) $(ECO2_SLICE_SLOW_LIB) $(ECO2_SLICE_FAST_LIB)
ECO1_CONE_INPUTS = flow/eco/export.tcl flow/eco/cone_patch.py $(ECO1_MACRO_LIBERTY)
ECO2_CONE_INPUTS = flow/eco/export.tcl flow/eco/cone_patch.py $(ECO2_MACRO_LIBERTY)
ECO1_APPLY_INPUTS = flow/eco/apply.tcl flow/common/extract_copy.tcl flow/common/route_wireless.tcl flow/ffm_slice/config.mk constraints/ffm_slice/func.sdc
ECO2_APPLY_INPUTS = flow/eco/apply.tcl flow/common/extract_copy.tcl flow/common/route_wireless.tcl flow/ffm_top/config.mk constraints/ffm_top/func.sdc \
	$(ECO2_SLICE_LEF) $(ECO2_SLICE_SLOW_LIB) $(ECO2_SLICE_FAST_LIB)
ECO1_FINAL_INPUTS = flow/ffm_slice/config.mk flow/ffm_slice/final_timing.tcl
ECO2_FINAL_INPUTS = flow/ffm_top/config.mk flow/ffm_top/final_timing.tcl $(ECO2_SLICE_GDS)
ECO1_VIEWS_INPUTS = flow/ffm_slice/views.tcl flow/ffm_slice/abstract.tcl \
	constraints/ffm_slice/views.sdc constraints/ffm_slice/common.sdc

ECO_SOURCES_SETTINGS = $(ECO_PATCHES)
ECO1_SETTINGS = $(NUM_CORES) $(SLICE_DONT_USE)
ECO2_SETTINGS = $(NUM_CORES) $(TOP_DONT_USE)

# A stamp holds the hash of its stage's inputs and is rewritten only when the hash changes.
define eco_stamp
$(ECO_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ echo '$$($(2)_SETTINGS)'; sha256sum $$($(3)_INPUTS); } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

$(eval $(call eco_stamp,sources,ECO_SOURCES,ECO_SOURCES))
$(eval $(call eco_stamp,eco1_synth,ECO1,ECO1_SYNTH))
$(eval $(call eco_stamp,eco1_cone,ECO1,ECO1_CONE))
$(eval $(call eco_stamp,eco1_apply,ECO1,ECO1_APPLY))
$(eval $(call eco_stamp,eco1_final,ECO1,ECO1_FINAL))
$(eval $(call eco_stamp,eco1_views,ECO1,ECO1_VIEWS))
$(eval $(call eco_stamp,eco2_synth,ECO2,ECO2_SYNTH))
$(eval $(call eco_stamp,eco2_cone,ECO2,ECO2_CONE))
$(eval $(call eco_stamp,eco2_apply,ECO2,ECO2_APPLY))
$(eval $(call eco_stamp,eco2_final,ECO2,ECO2_FINAL))

# The copies are made before their content is hashed, and the ECO 1 views before the top's stages.
$(ECO_STAMPS)/eco1_synth.hash $(ECO_STAMPS)/eco2_synth.hash: | $(ECO_SOURCE)/.done
$(ECO_STAMPS)/eco2_synth.hash $(ECO_STAMPS)/eco2_cone.hash $(ECO_STAMPS)/eco2_apply.hash: | $(ECO2_SLICE_LEF) $(ECO2_SLICE_SLOW_LIB) $(ECO2_SLICE_FAST_LIB)
$(ECO_STAMPS)/eco2_final.hash: | $(ECO2_SLICE_GDS)

# Revision B sources
$(ECO_SOURCE)/.done: $(ECO_STAMPS)/sources.hash
	python3 flow/eco/source_tree.py $(ECO_SOURCE) $(ECO_PATCHES)
	touch $@

# Resynthesis of the patched RTL with the level's own settings, and the netlist as Yosys JSON
# for the cone patch
$(ECO1_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/eco1_synth.hash
	$(ECO1_ORFS) do-yosys-canonicalize
	$(ECO1_ORFS) do-yosys

$(ECO2_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/eco2_synth.hash
	$(ECO2_ORFS) do-yosys-canonicalize
	$(ECO2_ORFS) do-yosys

$(ECO1_BUILD)/synth.v: $(ECO1_RESULTS)/1_2_yosys.v
	cp $< $@

$(ECO2_BUILD)/synth.v: $(ECO2_RESULTS)/1_2_yosys.v
	cp $< $@

eco_json = yosys -q -p "$(foreach lib,$(ECO_LIBERTY) $(2),read_liberty -lib $(lib);) read_verilog $(1); \
	hierarchy -top $(3); write_json $(4)"

# The cone patch against the new netlist, from the netlist and places of a copy of the routed base
eco_cone = mkdir -p $(1)/patch $(3) && \
	cp $(2)/final.odb $(3)/eco_base.odb && cp $(2)/results/6_final.sdc $(3)/eco_base.sdc && \
	$(4) run RUN_SCRIPT=$(CURDIR)/flow/eco/export.tcl RUN_LOG_NAME_STEM=eco_export \
	  ECO_EXPORT_ODB=$(3)/eco_base.odb ECO_EXPORT_FILE=$(1)/patch/base.tsv && \
	$(call eco_json,$(1)/synth.v,$(5),$(6),$(1)/patch/synth.json) && \
	python3 flow/eco/cone_patch.py --database $(1)/patch/base.tsv --netlist $(1)/patch/synth.json --top $(6) \
	  --liberty $(ECO_LIBERTY) --jobs $(NUM_CORES) --hold scan_en=0 --ignore 'port:scan_out*' 'macro:*:scan_in*' --prefix $(7) \
	  --out $(1)/patch/edits.tcl --summary $(1)/patch/summary.json

$(ECO1_BUILD)/patch/edits.tcl: $(ECO1_BASE)/final.odb $(ECO1_BUILD)/synth.v $(ECO_STAMPS)/eco1_cone.hash
	@echo "eco1: cone patch of the slice"
	@$(call eco_cone,$(ECO1_BUILD),$(ECO1_BASE),$(ECO1_RESULTS),$(ECO1_ORFS),$(ECO1_MACRO_LIBERTY),ffm_slice,eco1)

$(ECO2_BUILD)/patch/edits.tcl: $(ECO2_BASE)/final.odb $(ECO2_BUILD)/synth.v $(ECO_STAMPS)/eco2_cone.hash
	@echo "eco2: cone patch of the top"
	@$(call eco_cone,$(ECO2_BUILD),$(ECO2_BASE),$(ECO2_RESULTS),$(ECO2_ORFS),$(ECO2_MACRO_LIBERTY),ffm_top,eco2)

# The patch applied, placed beside its logic, routed and repaired
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_BUILD)/patch/edits.tcl $(ECO_STAMPS)/eco1_apply.hash
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_EDITS=$(abspath $<) ECO_SDC=constraints/ffm_slice/func.sdc

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_BUILD)/patch/edits.tcl $(ECO_STAMPS)/eco2_apply.hash
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_EDITS=$(abspath $<) ECO_SDC=constraints/ffm_top/func.sdc

# Final report on the extracted result, then the GDS
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb $(ECO_STAMPS)/eco1_final.hash
	$(ECO1_ORFS) do-6_report
	$(ECO1_ORFS) do-gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb $(ECO_STAMPS)/eco2_final.hash
	$(ECO2_ORFS) do-6_report
	$(ECO2_ORFS) do-gds

# Views of the revision B slice for the top, as the base slice writes them. ECO 1 keeps the
# outline and pins, so its abstract must equal the one that the same script writes of the base.
ECO1_VIEWS = $(ECO1_RESULTS)/ffm_slice.lef $(ECO1_RESULTS)/clock_insertion.txt \
	$(foreach corner,slow typ fast,$(ECO1_RESULTS)/ffm_slice_$(corner).lib)

$(ECO1_VIEWS) &: $(ECO1_RESULTS)/6_final.gds $(ECO_STAMPS)/eco1_views.hash
	echo "# corner, mean clock arrival at the registers from the clk pin (ns)" >$(ECO1_RESULTS)/clock_insertion.txt
	for corner in slow typ fast; do \
	  $(ECO1_ORFS) run RUN_SCRIPT=flow/ffm_slice/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    SLICE_VIEW_CORNER=$$corner || exit 1; \
	done
	$(ECO1_ORFS) run RUN_SCRIPT=flow/ffm_slice/abstract.tcl RUN_LOG_NAME_STEM=7_abstract
	mkdir -p $(ECO1_BUILD)/base_abstract
	cp $(ECO1_BASE)/final.odb $(ECO1_BUILD)/base_abstract/6_final.odb
	$(ECO1_ORFS) run RUN_SCRIPT=flow/ffm_slice/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_base \
	  RESULTS_DIR=$(ECO1_BUILD)/base_abstract
	@if ! cmp -s $(ECO1_RESULTS)/ffm_slice.lef $(ECO1_BUILD)/base_abstract/ffm_slice.lef; then \
	  diff $(ECO1_BUILD)/base_abstract/ffm_slice.lef $(ECO1_RESULTS)/ffm_slice.lef | head -20; \
	  echo "eco1: the abstract differs from the base slice's"; exit 1; fi

# Files named in the sign-off configurations
$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds &: $(ECO1_RESULTS)/6_final.gds
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_BUILD)/final.odb
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds

$(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.gds &: $(ECO2_RESULTS)/6_final.gds
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_BUILD)/final.odb
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/final.gds

.PHONY: eco1 eco2 eco-sources signoff-eco1 signoff-eco2
eco-sources: $(ECO_SOURCE)/.done
eco1: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/synth.v $(ECO1_VIEWS)
eco2: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/synth.v

# Sign-off of each revision B level on what is built, as for the base levels
signoff-eco1: $(ECO_SOURCE)/.done
	signoff run signoff/ffm_slice_eco1.toml -j $(NUM_CORES)

signoff-eco2: $(ECO_SOURCE)/.done
	signoff run signoff/ffm_top_eco2.toml -j $(NUM_CORES)
