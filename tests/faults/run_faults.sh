#!/bin/sh
# Each of the project's own checks, run once on its bad input, must fail
#
# Usage: tests/faults/run_faults.sh [SLICE_ODB TOP_ODB [TOP_NETLIST TOP_SPEF SLICE_LIB]], from the repository root
# The last three are the signed-off top and the slice's slow view, for the clock tree check.

slice=${1:-build/ffm_slice/results/3_place.odb}
top=${2:-build/ffm_top/results/3_place.odb}
top_netlist=${3:-build/signoff/ffm_top/layout/final.v}
top_spef=${4:-build/signoff/ffm_top/parasitics/SS.spef}
slice_liberty=${5:-build/ffm_slice/results/ffm_slice_slow.lib}
faults=build/checks/faults

python3 tests/faults/make_faults.py --slice "$slice" --top "$top" --top-spef "$top_spef" --out "$faults" || exit 2

passed=0
expect_failure() {
  label=$1
  shift
  output=$("$@" 2>&1)
  status=$?
  verdict=$(printf '%s\n' "$output" | grep -E '^(PASS|FAIL) ' | tail -1)
  echo "$label: exit $status: $verdict"
  case $verdict in
    FAIL*) [ $status -ne 0 ] || passed=$((passed + 1)) ;;
    *) passed=$((passed + 1)) ;;
  esac
}

expect_failure "scan shift, clock gate with SE tied low" \
  python3 scripts/scan_shift_sim.py --netlist $faults/scan_gate_closed.v --chains 8 --out $faults/scan
expect_failure "flat timing, 300 ps core clock" \
  scripts/flat_timing.sh -o $faults/timing_300ps -s $faults/timing_300ps.sdc "$top" "$slice"
expect_failure "flat timing in shift, scan_en held high" \
  scripts/flat_timing.sh -o $faults/timing_scan_enable_held -s $faults/shift_scan_enable_held.sdc "$top" "$slice"
expect_failure "flat timing, slice cell without a library" \
  scripts/flat_timing.sh -o $faults/timing_unknown_cell "$top" $faults/timing_unknown_cell.v
expect_failure "clock tree, one clk leaf net with 100 times its resistance" \
  env CLOCK_TREE_NETLIST="$top_netlist" CLOCK_TREE_SPEF=$faults/clock_leaf_resistance.spef \
  CLOCK_TREE_SLICE_LIB="$slice_liberty" sta -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl
expect_failure "SLVT share, every RVT cell as SLVT" \
  python3 scripts/check_slvt.py --level ffm_slice $faults/slvt_all.v
expect_failure "utilization, one lane removed" \
  python3 scripts/check_utilization.py $faults/slice_lane_removed.odb
expect_failure "channel width, east slices 4 um further east" \
  python3 scripts/check_channels.py $faults/top_wide_channel.odb
expect_failure "frozen grid, one VDD strap added on M5" \
  python3 scripts/check_grid_frozen.py "$slice" $faults/slice_strap_added.odb
mkdir -p $faults/markers_off_pin
cat >$faults/markers_off_pin/window0.lyrdb <<'MARKERS'
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <items>
  <item>
   <category>'M4.W.3'</category>
   <values>
    <value>edge: (2.000,2.000;2.216,2.000)</value>
   </values>
  </item>
 </items>
</report-database>
MARKERS
expect_failure "bank pin markers, one marker off every bank pin" \
  python3 scripts/check_bank_pin_markers.py "$top" "$slice" $faults/markers_off_pin

if [ $passed -ne 0 ]; then
  echo "FAIL faults: $passed checks did not fail on their bad input"
  exit 1
fi
echo "PASS faults: every check failed on its bad input"
