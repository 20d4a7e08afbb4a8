# Hand-off views of both levels for chip integration, by revision: A is the base, B carries
# ECO 1 in the slice and ECO 2 at the top. make handoff REVISION=B writes the second.

REVISION ?= A
ifeq ($(filter A B,$(REVISION)),)
$(error REVISION is A (base) or B (with both ECOs), not '$(REVISION)')
endif

# Final databases of revision B, from the ECO flows
ECO_SLICE_ODB ?= $(ECO1_BUILD)/final.odb
ECO_SLICE_GDS ?= $(ECO1_BUILD)/final.gds
ECO_TOP_ODB ?= $(ECO2_BUILD)/final.odb
ECO_TOP_GDS ?= $(ECO2_BUILD)/final.gds

ifeq ($(REVISION),A)
HANDOFF_SLICE_ODB := $(SLICE_BUILD)/final.odb
HANDOFF_SLICE_GDS := $(SLICE_BUILD)/final.gds
HANDOFF_TOP_ODB := $(TOP_BUILD)/final.odb
HANDOFF_TOP_GDS := $(TOP_BUILD)/final.gds
HANDOFF_TITLE := revision A, the base design
else
HANDOFF_SLICE_ODB := $(ECO_SLICE_ODB)
HANDOFF_SLICE_GDS := $(ECO_SLICE_GDS)
HANDOFF_TOP_ODB := $(ECO_TOP_ODB)
HANDOFF_TOP_GDS := $(ECO_TOP_GDS)
HANDOFF_TITLE := revision B, with ECO 1 in the slice and ECO 2 at the top
endif

HANDOFF := build/handoff/$(REVISION)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SLICE := $(HANDOFF)/ffm_slice
HANDOFF_TOP := $(HANDOFF)/ffm_top

# ORFS sessions of one level, each writing its logs under the hand-off's own work folder
handoff_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/$(1) \
	RESULTS_DIR=$(HANDOFF_WORK)/$(1)/results \
	LOG_DIR=$(HANDOFF_WORK)/$(1)/logs \
	REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports \
	OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects \
	NUM_CORES=$(NUM_CORES)

HANDOFF_SLICE_ORFS = $(call handoff_orfs,ffm_slice) HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_OUT=$(HANDOFF_SLICE)

# The top reads the slice's views of the same revision. Its configuration names no typical
# libraries, so the list is given here.
HANDOFF_TOP_ORFS = $(call handoff_orfs,ffm_top) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$(HANDOFF_TOP) \
	TOP_SLICE_LEF=$(HANDOFF_SLICE)/ffm_slice.lef \
	TOP_SLICE_SLOW_LIB=$(HANDOFF_SLICE)/ffm_slice_slow.lib \
	TOP_SLICE_FAST_LIB=$(HANDOFF_SLICE)/ffm_slice_fast.lib \
	TOP_SLICE_GDS=$(HANDOFF_SLICE)/ffm_slice.gds \
	'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TOP_RAM_LIB) $(HANDOFF_SLICE)/ffm_slice_typ.lib'

HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Files of one level: GDS, netlists, parasitics, constraints, Liberty and abstract
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .pg.v .lef _clock_insertion.txt \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

HANDOFF_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/ffm_slice_$(corner).lib)

# Layout, parasitics, netlists and constraints, the same way at both levels
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $$(HANDOFF_$(2)_GDS)
	mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(1),.v .pg.v $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef)) &: \
		$$(HANDOFF_$(2)_ODB) scripts/handoff_extract.tcl
	mkdir -p $(HANDOFF)/$(1)
	$$(HANDOFF_$(2)_ORFS) run RUN_SCRIPT=scripts/handoff_extract.tcl RUN_LOG_NAME_STEM=extract

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: \
		$$(HANDOFF_$(2)_ODB) $(HANDOFF)/$(1)/$(1)_SS.spef scripts/handoff_sdc.tcl $(wildcard constraints/$(1)/*.sdc) $(3)
	$$(HANDOFF_$(2)_ORFS) run RUN_SCRIPT=scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$* HANDOFF_MODE=$$*
endef

$(eval $(call handoff_level,ffm_slice,SLICE,))
$(eval $(call handoff_level,ffm_top,TOP,$(HANDOFF_SLICE_LIBS)))

# Slice views. The base's are the ones that the top was built on. Revision B gets them from
# the slice flow's own scripts, run on its database with the hand-off's parasitics.
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_LIBS) $(HANDOFF_SLICE)/ffm_slice.lef $(HANDOFF_SLICE)/ffm_slice_clock_insertion.txt

ifeq ($(REVISION),A)
$(HANDOFF_SLICE_VIEWS) &: $(SLICE_VIEWS)
	mkdir -p $(HANDOFF_SLICE)
	cp $(SLICE_RESULTS)/ffm_slice.lef $(SLICE_RESULTS)/ffm_slice_*.lib $(HANDOFF_SLICE)/
	cp $(SLICE_RESULTS)/clock_insertion.txt $(HANDOFF_SLICE)/ffm_slice_clock_insertion.txt
else
HANDOFF_SLICE_STAGE := $(HANDOFF_WORK)/ffm_slice/results
$(HANDOFF_SLICE_VIEWS) &: $(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE)/ffm_slice_SS.spef $(SLICE_VIEWS_INPUTS)
	mkdir -p $(HANDOFF_SLICE_STAGE)
	ln -sf $(abspath $(HANDOFF_SLICE_ODB)) $(HANDOFF_SLICE_STAGE)/6_final.odb
	ln -sf $(abspath $(HANDOFF_SLICE)/ffm_slice_SS.spef) $(HANDOFF_SLICE_STAGE)/6_final.spef
	echo "# corner, mean clock arrival at the registers from the clk pin (ns)" >$(HANDOFF_SLICE_STAGE)/clock_insertion.txt
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_SLICE_ORFS) run RUN_SCRIPT=flow/ffm_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    SLICE_VIEW_CORNER=$$corner || exit 1; \
	done
	$(HANDOFF_SLICE_ORFS) run RUN_SCRIPT=flow/ffm_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract
	cp $(HANDOFF_SLICE_STAGE)/ffm_slice.lef $(HANDOFF_SLICE_STAGE)/ffm_slice_*.lib $(HANDOFF_SLICE)/
	cp $(HANDOFF_SLICE_STAGE)/clock_insertion.txt $(HANDOFF_SLICE)/ffm_slice_clock_insertion.txt
endif

# Top views: the abstract with its M7 straps as supply pins, and Liberty and insertion delay at
# each corner, each corner in a session of its own
$(HANDOFF_TOP)/ffm_top.lef: $(HANDOFF_TOP_ODB) scripts/handoff_top_abstract.tcl
	mkdir -p $(@D)
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=scripts/handoff_top_abstract.tcl RUN_LOG_NAME_STEM=abstract

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ffm_top_$(corner).lib) $(HANDOFF_TOP)/ffm_top_clock_insertion.txt &: \
		$(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/ffm_top_SS.spef $(HANDOFF_SLICE_LIBS) scripts/handoff_timing_model.tcl \
		$(wildcard constraints/ffm_top/*.sdc)
	echo "# corner, clock, mean clock arrival at the top's own registers from the clock pin (ns)" \
	  >$(HANDOFF_TOP)/ffm_top_clock_insertion.txt
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=scripts/handoff_timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$$corner \
	    HANDOFF_CORNER=$$corner || exit 1; \
	done

HANDOFF_FILES := $(call handoff_files,ffm_slice) $(call handoff_files,ffm_top)

# Each view is read back the way the chip's tools will read it: the abstract in OpenROAD, the
# GDS in KLayout, and netlists, Liberty, parasitics and each mode's constraints in OpenSTA
# alone. OpenSTA runs through ORFS in place of OpenROAD, so that it gets the platform's
# library lists. The manifest is written only once every check has passed.
.PHONY: handoff
handoff: $(HANDOFF_FILES)
	rm -f $(HANDOFF)/MANIFEST.txt
	$(HANDOFF_SLICE_ORFS) run RUN_SCRIPT=scripts/handoff_check_lef.tcl RUN_LOG_NAME_STEM=check_lef
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=scripts/handoff_check_lef.tcl RUN_LOG_NAME_STEM=check_lef
	python3 scripts/handoff_check_gds.py $(HANDOFF_SLICE)/ffm_slice.gds --lef $(HANDOFF_SLICE)/ffm_slice.lef
	python3 scripts/handoff_check_gds.py $(HANDOFF_TOP)/ffm_top.gds --lef $(HANDOFF_TOP)/ffm_top.lef \
	  --slice $(HANDOFF_SLICE)/ffm_slice.gds
	for check in views $(HANDOFF_MODES); do \
	  $(HANDOFF_SLICE_ORFS) run OPENROAD_EXE=sta RUN_SCRIPT=scripts/handoff_check.tcl \
	    RUN_LOG_NAME_STEM=check_$$check HANDOFF_CHECK=$$check || exit 1; \
	  $(HANDOFF_TOP_ORFS) run OPENROAD_EXE=sta RUN_SCRIPT=scripts/handoff_check.tcl \
	    RUN_LOG_NAME_STEM=check_$$check HANDOFF_CHECK=$$check || exit 1; \
	done
	{ echo "# Ruapehu-FFM hand-off, $(HANDOFF_TITLE)"; \
	  echo "# commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
	  echo "# written from these final databases and GDS:"; \
	  sha256sum $(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_GDS) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) | sed 's/^/#   /'; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); \
	} >$(HANDOFF)/MANIFEST.txt
	@echo "handoff: $(HANDOFF_TITLE) in $(HANDOFF), every check passed"
