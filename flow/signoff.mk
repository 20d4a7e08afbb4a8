# Full sign-off: both levels from a clean checkout to GDS, the signoff command at each level
# (every check, both modes, every corner), then the own checks on the final databases.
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

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-checks

signoff: signoff-build
	@failed=; \
	signoff run signoff/ffm_slice.toml -j $(NUM_CORES) || failed="$$failed ffm_slice"; \
	signoff run signoff/ffm_top.toml -j $(NUM_CORES) || failed="$$failed ffm_top"; \
	$(MAKE) --no-print-directory -k checks check-bank-pin-markers $(SIGNOFF_CHECKS) || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: both levels and the own checks ran; verdicts above"

# Both levels to GDS, the slice's views first
signoff-build:
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory top

# One level or the checks alone, on what is built
signoff-slice:
	signoff run signoff/ffm_slice.toml -j $(NUM_CORES)

signoff-top:
	signoff run signoff/ffm_top.toml -j $(NUM_CORES)

signoff-checks:
	$(MAKE) --no-print-directory -k checks check-bank-pin-markers $(SIGNOFF_CHECKS)
