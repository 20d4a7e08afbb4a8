# Own checks: scan shift, flat timing, SLVT share, slice utilization, slice channels

CHECKS := build/checks
CHECK_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
CHECK_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
CHECK_UTILIZATION_ODB ?= $(CHECK_SLICE_ODB)
FLAT_TIMING_INPUTS ?= $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB)
FLAT_TIMING_PARASITICS ?=

.PHONY: checks check-scan-slice check-scan-top check-flat-timing check-slvt-slice check-slvt-top \
	check-utilization check-channels check-faults check-xprop check-model check-lane check-bank-pin-markers

checks: check-xprop check-lane check-model check-scan-slice check-scan-top check-flat-timing \
	check-slvt-slice check-slvt-top check-utilization check-channels

check-xprop:
	scripts/check_xprop.sh

check-model:
	python3 -m unittest model/test_model.py

check-lane:
	mkdir -p $(CHECKS)/lane
	verilator --binary --timing -j $(NUM_CORES) --top-module ffm_lane_tb --Mdir $(CHECKS)/lane -o ffm_lane_tb \
	  tb/models/ICGx1_ASAP7_75t_R.sv rtl/common/ffm_clock_gate.sv rtl/slice/ffm_lane.sv tb/ffm_lane_tb.sv
	$(CHECKS)/lane/ffm_lane_tb | tee $(CHECKS)/lane/run.log
	tail -n 1 $(CHECKS)/lane/run.log | grep -q "BENCH PASS"

check-scan-slice: $(CHECK_SLICE_ODB)
	python3 scripts/scan_shift_sim.py --odb $(CHECK_SLICE_ODB) --chains 8 --threads $(NUM_CORES) --out $(CHECKS)/scan_ffm_slice

check-scan-top: $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB)
	python3 scripts/scan_shift_sim.py --odb $(CHECK_TOP_ODB) --odb $(CHECK_SLICE_ODB) --chains 9 --threads $(NUM_CORES) \
	  --segments '0-7=u_slice0,u_slice1,u_slice2,u_slice3,.' --segments '8=.' --out $(CHECKS)/scan_ffm_top

check-flat-timing: $(FLAT_TIMING_INPUTS)
	scripts/flat_timing.sh -o $(CHECKS)/flat_timing $(FLAT_TIMING_PARASITICS) $(FLAT_TIMING_INPUTS)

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

check-faults: $(CHECK_SLICE_ODB) $(CHECK_TOP_ODB)
	tests/faults/run_faults.sh $(CHECK_SLICE_ODB) $(CHECK_TOP_ODB)
