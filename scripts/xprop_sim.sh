#!/bin/bash
# usage: scripts/xprop_sim.sh WORK_DIR ENTRIES=N RTL_FILE...
# SIMULATE and MODELS come from make. The package must come first among the RTL files.
set -uo pipefail

work=$1
entries=$2
shift 2
bench=tests/xprop/xprop_tb.sv
log=$work/xprop_sim.log

if [[ $entries != ENTRIES=* ]]; then
  echo "XPROP FAIL the second word must be ENTRIES=N"
  exit 1
fi

for file in "$bench" "$@" $MODELS; do
  if [ ! -s "$file" ]; then
    echo "XPROP FAIL $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

start=$(date +%s)
"$SIMULATE" rtl xprop_tb "$@" $MODELS "$bench" "$entries" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^XPROP ' "$log" | head -20
if [ $status -eq 0 ] && grep -q '^XPROP no unknown' "$log" && ! grep -q '^XPROP FAIL' "$log"; then
  echo "xprop-sim: PASS, four-state simulation from reset, $entries, $seconds s"
  exit 0
fi
grep -v '^XPROP ' "$log" | tail -n 5
echo "xprop-sim: FAIL, four-state simulation from reset, $entries, exit status $status after $seconds s, log $log"
exit 1
