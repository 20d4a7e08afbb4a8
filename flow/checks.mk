# Own checks: scan shift, flat timing, top clock spread, SLVT share, slice utilization, slice channels,
# the ECOs' frozen grid

CHECKS := build/checks
CHECK_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
CHECK_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
CHECK_UTILIZATION_ODB ?= $(CHECK_SLICE_ODB)
FLAT_TIMING_INPUTS ?= $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB)
FLAT_TIMING_PARASITICS ?=
CLOCK_TREE_NETLIST ?= build/signoff/ffm_top/layout/final.v
CLOCK_TREE_SPEF ?= build/signoff/ffm_top/parasitics/SS.spef
CLOCK_TREE_SLICE_LIB ?= $(SLICE_RESULTS)/ffm_slice_slow.lib

.PHONY: checks check-scan-slice check-scan-top check-flat-timing check-slvt-slice check-slvt-top \
	check-utilization check-channels check-faults check-xprop check-model check-lane check-bank-pin-markers check-flat-timing-shift \
	check-clock-tree check-grid-frozen-slice check-grid-frozen-top

checks: check-xprop check-lane check-model check-scan-slice check-scan-top check-flat-timing check-flat-timing-shift \
	check-clock-tree check-slvt-slice check-slvt-top check-utilization check-channels

check-xprop:
	scripts/check_xprop.sh

check-model:
	python3 -m unittest model/test_model.py

check-lane:
	mkdir -p $(CHECKS)/lane
	verilator --binary --timing -j $(NUM_CORES) --top-module ffm_lane_tb --Mdir $(CHECKS)/lane -o ffm_lane_tb \
	  tb/models/ICGx1_ASAP7_75t_R.sv rtl/common/ffm_clock_gate.sv rtl/slice/ffm_lane.sv tb/ffm_lane_tb.sv
	$(CHECKS)/lane/ffm_lane_tb | tee $(CHECKS)/lane/run.log
	grep -qx "BENCH PASS" $(CHECKS)/lane/run.log && ! grep -q "BENCH FAIL" $(CHECKS)/lane/run.log

check-scan-slice: $(CHECK_SLICE_ODB)
	python3 scripts/scan_shift_sim.py --odb $(CHECK_SLICE_ODB) --chains 8 --threads $(NUM_CORES) --out $(CHECKS)/scan_ffm_slice

check-scan-top: $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB)
	python3 scripts/scan_shift_sim.py --odb $(CHECK_TOP_ODB) --odb $(CHECK_SLICE_ODB) --chains 9 --threads $(NUM_CORES) \
	  --segments '0-7=u_slice0,u_slice1,u_slice2,u_slice3,.' --segments '8=.' --out $(CHECKS)/scan_ffm_top

# With parasitics, the port budgets' reference registers come from the top's own session on
# its database and the slice's views.
FLAT_TIMING_PORTS ?= $(if $(FLAT_TIMING_PARASITICS),-ports $(CHECK_TOP_ODB) \
	$(SLICE_RESULTS)/ffm_slice_slow.lib $(SLICE_RESULTS)/ffm_slice_fast.lib)

check-flat-timing: $(FLAT_TIMING_INPUTS)
	scripts/flat_timing.sh -o $(CHECKS)/flat_timing $(FLAT_TIMING_PARASITICS) $(FLAT_TIMING_PORTS) $(FLAT_TIMING_INPUTS)

# Shift mode, where scan_en switches and reaches the slices' flops
check-flat-timing-shift: $(FLAT_TIMING_INPUTS)
	scripts/flat_timing.sh -o $(CHECKS)/flat_timing_shift -s constraints/ffm_top/shift.sdc \
	  $(FLAT_TIMING_PARASITICS) $(FLAT_TIMING_PORTS) $(FLAT_TIMING_INPUTS)

# No prerequisites: a missing input is the script's own failure, and the slice's Liberty
# views must not start a rebuild of the slice.
check-clock-tree:
	mkdir -p $(CHECKS)/clock_tree
	CLOCK_TREE_NETLIST=$(CLOCK_TREE_NETLIST) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_SLICE_LIB=$(CLOCK_TREE_SLICE_LIB) \
	  sta -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl >$(CHECKS)/clock_tree/run.log 2>&1; \
	  status=$$?; cat $(CHECKS)/clock_tree/run.log; exit $$status

check-slvt-slice: $(CHECK_SLICE_ODB)
	python3 scripts/check_slvt.py --level ffm_slice $(CHECK_SLICE_ODB)

check-slvt-top: $(CHECK_TOP_ODB)
	python3 scripts/check_slvt.py --level ffm_top $(CHECK_TOP_ODB)

check-utilization: $(CHECK_UTILIZATION_ODB)
	python3 scripts/check_utilization.py $(CHECK_UTILIZATION_ODB)

check-channels: $(CHECK_TOP_ODB)
	python3 scripts/check_channels.py $(CHECK_TOP_ODB)

# The top's DRC markers of the M4 width rule against the slices' bank pins (see the script)
CHECK_TOP_DRC ?= build/signoff/ffm_top/drc
check-bank-pin-markers: $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB)
	python3 scripts/check_bank_pin_markers.py $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB) $(CHECK_TOP_DRC)

# The ECO databases' supply wiring against their base's. No prerequisites, so that a check never
# starts a build.
check-grid-frozen-slice:
	python3 scripts/check_grid_frozen.py $(SLICE_BUILD)/final.odb $(ECO1_BUILD)/final.odb

check-grid-frozen-top:
	python3 scripts/check_grid_frozen.py $(TOP_BUILD)/final.odb $(ECO2_BUILD)/final.odb

check-faults: $(CHECK_SLICE_ODB) $(CHECK_TOP_ODB)
	tests/faults/run_faults.sh $(CHECK_SLICE_ODB) $(CHECK_TOP_ODB)
