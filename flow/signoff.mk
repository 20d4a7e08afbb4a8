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

# Both revisions: A (the base) and B (ECO 1 in the slice, ECO 2 at the top on the ECO 1 slice)
signoff: signoff-build
	@failed=; \
	signoff run signoff/ffm_slice.toml -j $(NUM_CORES) || failed="$$failed ffm_slice"; \
	signoff run signoff/ffm_top.toml -j $(NUM_CORES) || failed="$$failed ffm_top"; \
	signoff run signoff/ffm_slice_eco1.toml -j $(NUM_CORES) || failed="$$failed ffm_slice_eco1"; \
	signoff run signoff/ffm_top_eco2.toml -j $(NUM_CORES) || failed="$$failed ffm_top_eco2"; \
	$(MAKE) --no-print-directory -k checks check-bank-pin-markers $(SIGNOFF_CHECKS) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory -k signoff-checks-b || failed="$$failed own-checks-b"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: both revisions and the own checks ran; verdicts above"

# Both levels to GDS, the slice's views first. The top and ECO 1 both start from the slice
# and run side by side; ECO 2 needs both.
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

# Scan shift of revision B, whose ECOs add a register to existing chains at each level
signoff-checks-b:
	$(MAKE) --no-print-directory -k check-scan-slice check-scan-top CHECKS=build/checks_b \
	  CHECK_SLICE_ODB=$(ECO1_BUILD)/final.odb CHECK_TOP_ODB=$(ECO2_BUILD)/final.odb
