#!/usr/bin/env bash
# Four-state check in Icarus: no control output of ffm_top or ffm_slice is unknown after reset.
# Usage: scripts/check_xprop.sh [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/ and tb/models/ (default: this checkout), so a modified copy can be checked.
set -euo pipefail
cd "$(dirname "$0")/.."

source_root="${1:-.}"
work=build/verif/xprop
mkdir -p "$work"

# RTL files in the order of the top's design description
mapfile -t rtl_files < <(python3 -c '
import json, sys
for name in json.load(open("designs/ffm_top.json"))["files"]:
    print(sys.argv[1] + "/" + name)
' "$source_root")

iverilog -g2012 -gsupported-assertions -o "$work/ffm_xprop.vvp" -s ffm_xprop_tb \
  "$source_root"/tb/models/*.sv "${rtl_files[@]}" tb/ffm_xprop_tb.sv 2>"$work/compile.log" || {
  cat "$work/compile.log"
  echo "XCHECK FAIL: the simulation does not compile"
  exit 1
}

vvp -n "$work/ffm_xprop.vvp" >"$work/run.log" 2>&1 || true
grep '^XCHECK' "$work/run.log" || true

if [ "$(grep '^XCHECK' "$work/run.log" | tail -n 1)" = "XCHECK PASS" ]; then
  exit 0
fi
if ! grep -q '^XCHECK FAIL' "$work/run.log"; then
  echo "XCHECK FAIL: the simulation ended without a verdict (see $work/run.log)"
fi
exit 1
