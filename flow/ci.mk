# Continuous integration: function checks of both levels in both revisions, the slice through
# placement, early constraint checks at both levels and the slice's floorplan check

CI_OUT := build/ci
CI_SLICE_VIEWS := $(SLICE_BUILD)/abstract_placed

.PHONY: ci ci-model ci-function-slice ci-function-top ci-eco-sources ci-function-eco1 ci-function-eco2 ci-slice \
	ci-top-early slice-views-placed

# Views of the placed slice, for the top before the slice is routed
slice-views-placed: $(CI_SLICE_VIEWS)/ffm_slice.lef

ci: ci-model ci-function-slice ci-function-top ci-eco-sources ci-function-eco1 ci-function-eco2 ci-slice ci-top-early
	@echo "CI: all steps passed"

ci-model:
	python3 -m unittest model/test_model.py

ci-function-slice:
	signoff run signoff/ffm_slice.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_function

ci-function-top:
	signoff run signoff/ffm_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function

# Revision B. Its checks read the sources of ci-eco-sources and do not make them, so that CI can
# run the two side by side.
ci-eco-sources: eco-sources

ci-function-eco1:
	signoff run signoff/ffm_slice_eco1.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_eco1_function

ci-function-eco2:
	signoff run signoff/ffm_top_eco2.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_eco2_function

# The slice through placement, its floorplan and scan targets, and its early sign-off
ci-slice: slice-ci

# The top is judged on its synthesized netlist, read against views of the placed slice
# One corner a session: with several loaded, the fast view takes the slow corner's delays
$(CI_SLICE_VIEWS)/ffm_slice.lef: $(SLICE_RESULTS)/3_place.odb
	rm -rf $(CI_SLICE_VIEWS)
	mkdir -p $(CI_SLICE_VIEWS)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc $(CI_SLICE_VIEWS)/
	for pair in WC:slow BC:fast TC:typ; do \
	  $(SLICE_ORFS) RESULTS_DIR=$(CURDIR)/$(CI_SLICE_VIEWS) LOG_DIR=$(CURDIR)/$(CI_SLICE_VIEWS)/logs \
	    ABSTRACT_SOURCE=3_place CORNERS= CORNER=$${pair%%:*} do-generate_abstract || exit 1; \
	  mv $(CI_SLICE_VIEWS)/ffm_slice_typ.lib $(CI_SLICE_VIEWS)/ffm_slice_$${pair##*:}.lib.new || exit 1; \
	done
	for role in slow fast typ; do mv $(CI_SLICE_VIEWS)/ffm_slice_$$role.lib.new $(CI_SLICE_VIEWS)/ffm_slice_$$role.lib; done

ci-top-early: $(CI_SLICE_VIEWS)/ffm_slice.lef
	$(MAKE) --no-print-directory top-synth TOP_SLICE_VIEWS=$(CI_SLICE_VIEWS)
	signoff run signoff/ffm_top.toml -j $(NUM_CORES) --early $(TOP_BUILD)/synth.v -D slice_views=$(CI_SLICE_VIEWS) \
	  --out $(CI_OUT)/top_early
