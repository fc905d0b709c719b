#!/bin/bash
# usage: scripts/xprop_sim.sh WORK_DIR PARAMETER=VALUE RTL_FILE...
# SIMULATE, MODELS and XPROP_BENCH come from make. The package must come first among the RTL files.
set -uo pipefail

work=$1
parameter=$2
shift 2
bench=${XPROP_BENCH:-}
log=$work/xprop_sim.log

if [[ $parameter != *=* ]]; then
  echo "XPROP FAIL the second word must set a parameter of the top, such as ENTRIES=32"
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
"$SIMULATE" rtl xprop_tb "$@" $MODELS "$bench" "$parameter" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^XPROP ' "$log" | head -20
if [ $status -eq 0 ] && grep -q '^XPROP no unknown' "$log" && ! grep -q '^XPROP FAIL' "$log"; then
  echo "xprop-sim: PASS, four-state simulation from reset, $parameter, $seconds s"
  exit 0
fi
grep -v '^XPROP ' "$log" | tail -n 5
echo "xprop-sim: FAIL, four-state simulation from reset, $parameter, exit status $status after $seconds s, log $log"
exit 1
