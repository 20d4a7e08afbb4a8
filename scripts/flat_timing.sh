#!/bin/sh
# Flat timing of the top with its slices, setup at the slow corner and hold at the fast one,
# in the mode of the SDC given (functional by default)
#
# Usage: scripts/flat_timing.sh [-o OUT] [-s SDC] [-slow TOP.spef SLICE.spef -fast TOP.spef SLICE.spef
#          -ports TOP.odb SLICE_SLOW.lib SLICE_FAST.lib] TOP SLICE
# TOP and SLICE are final netlists (.v) or databases (.odb, written out as netlists first).
# Without parasitics the placed netlists are timed with ideal clocks and no wire delay.
# With parasitics, the port budgets take their reference registers from a session of the
# top alone on its database and the slice's views (-ports), as the block sign-off does.

out=build/checks/flat_timing
constraints=constraints/ffm_top/func.sdc
slow_parasitics=
fast_parasitics=
ports=
while [ $# -gt 2 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -s) constraints=$2; shift 2 ;;
    -slow) slow_parasitics="$2 $3"; shift 3 ;;
    -fast) fast_parasitics="$2 $3"; shift 3 ;;
    -ports) ports="$2 $3 $4"; shift 4 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "FAIL flat_timing ffm_top: cannot run: usage: $0 [-o OUT] [-s SDC] [-slow TOP.spef SLICE.spef -fast TOP.spef SLICE.spef -ports TOP.odb SLICE_SLOW.lib SLICE_FAST.lib] TOP SLICE"
  exit 2
fi
started=$(date +%s)
mkdir -p "$out"

cannot_run() {
  echo "FAIL flat_timing ffm_top: cannot run: $1"
  exit 2
}

# Netlists, from the databases where needed
netlist_of() {
  case $1 in
    *.odb)
      [ -f "$1" ] || cannot_run "no database $1"
      printf 'read_db {%s}\nwrite_verilog {%s}\n' "$1" "$out/$2.v" >"$out/$2_netlist.tcl"
      openroad -no_init -no_splash -threads 1 -exit "$out/$2_netlist.tcl" >"$out/$2_netlist.log" 2>&1 \
        || cannot_run "openroad could not write $2's netlist from $1, see $out/$2_netlist.log"
      netlist=$out/$2.v ;;
    *)
      [ -f "$1" ] || cannot_run "no netlist $1"
      netlist=$1 ;;
  esac
}
netlist_of "$1" top
top_netlist=$netlist
netlist_of "$2" slice
slice_netlist=$netlist
[ -f "$constraints" ] || cannot_run "no constraints $constraints"
case $(basename "$constraints") in
  shift*) mode=shift ;;
  *) mode=func ;;
esac
if [ -n "$slow_parasitics$fast_parasitics" ] && { [ -z "$slow_parasitics" ] || [ -z "$fast_parasitics" ]; }; then
  cannot_run "give parasitics for both corners or for none"
fi
if [ -n "$slow_parasitics" ]; then
  [ -n "$ports" ] || cannot_run "with parasitics, -ports must give the top's database and the slice's slow and fast views"
  for file in $ports; do
    [ -f "$file" ] || cannot_run "no file $file for the top's own session"
  done
  set -- $ports
  top_odb=$1 slice_slow_lib=$2 slice_fast_lib=$3
fi

# One sta session a corner, two threads each
for corner in slow fast; do
  rm -f "$out/$corner.result"
  if [ -n "$slow_parasitics" ]; then
    if [ $corner = slow ]; then set -- $slow_parasitics; else set -- $fast_parasitics; fi
    for spef in "$1" "$2"; do
      [ -f "$spef" ] || cannot_run "no parasitics $spef"
    done
    export FLAT_TOP_SPEF="$1" FLAT_SLICE_SPEF="$2"
  fi
  (
    sdc=$constraints
    if [ -n "$slow_parasitics" ]; then
      if [ $corner = slow ]; then slice_lib=$slice_slow_lib; else slice_lib=$slice_fast_lib; fi
      rm -f "$out/${corner}_top.sdc"
      FLAT_CORNER=$corner FLAT_OUT=$out FLAT_TOP_ODB=$top_odb FLAT_SLICE_LIB=$slice_lib FLAT_SDC=$constraints \
        openroad -no_init -no_splash -threads 2 -exit scripts/flat_timing_ports.tcl >"$out/${corner}_ports.log" 2>&1
      if [ ! -s "$out/${corner}_top.sdc" ] || grep -q '^\[ERROR' "$out/${corner}_ports.log"; then
        echo "error: the top's own session wrote no constraints, see $out/${corner}_ports.log" >"$out/$corner.log"
        exit 1
      fi
      sdc=$out/${corner}_top.sdc
    fi
    FLAT_CORNER=$corner FLAT_OUT=$out FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_SDC=$sdc FLAT_MODE=$mode \
      sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$out/$corner.log" 2>&1
  ) &
done
wait

# Figures, or the reason there are none
status=0
summary=
for corner in slow fast; do
  log=$out/$corner.log
  if ! grep -q '^RESULT' "$out/$corner.result" 2>/dev/null; then
    cannot_run "the $corner session stopped early, see $log: $(grep -m1 -i 'error' "$log")"
  fi
  # A cell without a model becomes a black box and hides its paths. Only taps and fill may.
  missing=$(grep 'not found. Creating black box' "$log" | sed 's/.*module \([^ ]*\) not found.*/\1/' \
    | grep -v -E '^(TAPCELL|FILLER|DECAP)' | sort -u | head -3 | tr '\n' ' ')
  [ -z "$missing" ] || cannot_run "no timing model for $missing(see $log)"
  read -r _ _ check worst total parasitics scan_enable scan_enable_slices <"$out/$corner.result"
  summary="$summary, $check WNS $worst ps TNS $total ps ($corner)"
  if awk -v slack="$worst" 'BEGIN { exit !(slack < 0) }'; then
    status=1
  fi

  # In shift, the paths from scan_en, and those into the slices, are named on their own
  if [ "$mode" = shift ]; then
    case $scan_enable_slices in
      none|"") cannot_run "the $corner session timed no path from scan_en into a slice, see $out/$corner.rpt" ;;
    esac
    summary="$summary, scan_en $check WNS $scan_enable ps, into the slices $scan_enable_slices ps ($corner)"
  fi
done
summary=${summary#, }
seconds=$(($(date +%s) - started))
parasitics=$(echo "$parasitics" | tr _ ' ')

if [ $status -ne 0 ]; then
  echo "FAIL flat_timing ffm_top $mode: $summary; parasitics: $parasitics ($seconds s, reports in $out)"
  exit 1
fi
echo "PASS flat_timing ffm_top $mode: $summary; parasitics: $parasitics ($seconds s, reports in $out)"
