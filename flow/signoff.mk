# Full sign-off: both levels of both revisions from a clean checkout to GDS, the signoff
# command at each (every check, both modes, every corner), then the own checks on the final
# databases.
# Each step runs even when an earlier one fails; the target fails at the end if any did.

SIGNOFF_DIR := build/signoff
SIGNOFF_SLICE := $(SIGNOFF_DIR)/ffm_slice
SIGNOFF_TOP := $(SIGNOFF_DIR)/ffm_top

# Own checks on the final databases. Flat timing reads both levels' final netlists and the
# parasitics that the signoff command extracted at each corner. Utilization is the placed
# slice's, before the tree and hold buffers: the target is the floorplan's.
SIGNOFF_CHECKS = CHECK_SLICE_ODB=$(SLICE_BUILD)/final.odb CHECK_TOP_ODB=$(TOP_BUILD)/final.odb \
	CHECK_UTILIZATION_ODB=$(SLICE_RESULTS)/3_place.odb \
	FLAT_TIMING_INPUTS='$(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_SLICE)/layout/final.v' \
	FLAT_TIMING_PARASITICS='-slow $(SIGNOFF_TOP)/parasitics/SS.spef $(SIGNOFF_SLICE)/parasitics/SS.spef -fast $(SIGNOFF_TOP)/parasitics/FF.spef $(SIGNOFF_SLICE)/parasitics/FF.spef'

all: top

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-checks signoff-checks-b

# Both revisions: A (the base) and B (ECO 1 in the slice, ECO 2 at the top on the ECO 1 slice).
# The builds run in order (slice, then top and ECO 1 side by side, then ECO 2), and each
# level's signoff run starts in the background as soon as its database is written, so that
# it overlaps the next build. The own checks run last, when no build is left to run.
SIGNOFF_LOGS := build/logs/signoff

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.rc; failed=; \
	start_run() { \
	  ( signoff run signoff/$$1.toml -j $(NUM_CORES) >$(SIGNOFF_LOGS)/$$1.log 2>&1; \
	    echo $$? >$(SIGNOFF_LOGS)/$$1.rc ) & \
	  echo "make signoff: $$(date +%H:%M) signoff run $$1 started (log $(SIGNOFF_LOGS)/$$1.log)"; \
	}; \
	step() { echo "make signoff: $$(date +%H:%M) $$1"; }; \
	step "building the slice"; \
	if $(MAKE) --no-print-directory slice; then start_run ffm_slice; else failed="$$failed slice-build"; fi; \
	step "building the top and ECO 1"; \
	$(MAKE) --no-print-directory -k -j2 top eco1 || failed="$$failed top-eco1-build"; \
	if [ -f $(TOP_BUILD)/final.odb ]; then start_run ffm_top; fi; \
	if [ -f $(ECO1_BUILD)/final.odb ]; then start_run ffm_slice_eco1; fi; \
	step "building ECO 2"; \
	if $(MAKE) --no-print-directory eco2; then start_run ffm_top_eco2; else failed="$$failed eco2-build"; fi; \
	wait; \
	for name in ffm_slice ffm_top ffm_slice_eco1 ffm_top_eco2; do \
	  if [ ! -f $(SIGNOFF_LOGS)/$$name.rc ]; then failed="$$failed $$name(not-run)"; continue; fi; \
	  grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$$name.log | tail -1; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$name.rc)" = 0 ] || failed="$$failed $$name"; \
	done; \
	step "own checks"; \
	$(MAKE) --no-print-directory -k checks check-bank-pin-markers $(SIGNOFF_CHECKS) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory -k signoff-checks-b || failed="$$failed own-checks-b"; \
	step "done"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: both revisions and the own checks ran; verdicts above"

# Both levels of both revisions to GDS, without the signoff runs
signoff-build:
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory -j2 top eco1
	$(MAKE) --no-print-directory eco2

# One level or the checks alone, on what is built
signoff-slice:
	signoff run signoff/ffm_slice.toml -j $(NUM_CORES)

signoff-top:
	signoff run signoff/ffm_top.toml -j $(NUM_CORES)

signoff-checks:
	$(MAKE) --no-print-directory -k checks check-bank-pin-markers $(SIGNOFF_CHECKS)

# Revision B on its final databases and its own signoff extractions. Utilization and
# channels are left out, since the ECOs keep the placement and outline frozen.
SIGNOFF_SLICE_B := $(SIGNOFF_DIR)/ffm_slice_eco1
SIGNOFF_TOP_B := $(SIGNOFF_DIR)/ffm_top_eco2

signoff-checks-b:
	$(MAKE) --no-print-directory -k check-scan-slice check-scan-top check-flat-timing check-flat-timing-shift check-clock-tree \
	  check-slvt-slice check-slvt-top check-bank-pin-markers check-grid-frozen-slice check-grid-frozen-top \
	  CHECKS=build/checks_b CHECK_TOP_DRC=$(SIGNOFF_TOP_B)/drc \
	  CHECK_SLICE_ODB=$(ECO1_BUILD)/final.odb CHECK_TOP_ODB=$(ECO2_BUILD)/final.odb \
	  FLAT_TIMING_INPUTS='$(SIGNOFF_TOP_B)/layout/final.v $(SIGNOFF_SLICE_B)/layout/final.v' \
	  FLAT_TIMING_PARASITICS='-slow $(SIGNOFF_TOP_B)/parasitics/SS.spef $(SIGNOFF_SLICE_B)/parasitics/SS.spef -fast $(SIGNOFF_TOP_B)/parasitics/FF.spef $(SIGNOFF_SLICE_B)/parasitics/FF.spef' \
	  CLOCK_TREE_NETLIST=$(SIGNOFF_TOP_B)/layout/final.v CLOCK_TREE_SPEF=$(SIGNOFF_TOP_B)/parasitics/SS.spef \
	  FLAT_TIMING_PORTS='-ports $(ECO2_BUILD)/final.odb $(ECO1_RESULTS)/ffm_slice_slow.lib $(ECO1_RESULTS)/ffm_slice_fast.lib' \
	  CLOCK_TREE_SLICE_LIB=$(ECO1_RESULTS)/ffm_slice_slow.lib
