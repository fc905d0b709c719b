#!/bin/bash
# usage: scripts/scan_sim.sh NETLIST CHAIN_LIST WORK_DIR
# SIMULATE, PLATFORM_DIR, MODELS and SCAN_BENCH come from make.
set -uo pipefail

netlist=$1
chains=$2
work=$3
bench=${SCAN_BENCH:-}
log=$work/scan_sim.log

for file in "$netlist" "$chains" "$bench" $MODELS; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# cell models
# The kit has behavioral models for its RVT cells only. The LVT and SLVT cells have the same functions, so each
# gets a renamed copy, and a cell that the project models itself (the clock gate) is left out of the copies.
# Flop and latch outputs get 100 ps of delay. Without it a flop whose clock passes more buffers than its
# neighbor's can take the neighbor's new value at the same edge, since the netlist otherwise has no delays.
kit=$PLATFORM_DIR/verilog/stdcell
cells=$work/cells.v
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $MODELS | sort -u)
: > "$cells"
for vt in R L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$file"
  done | awk -v own="$own" '
    BEGIN { split(own, names, "\n"); for (i in names) skip[names[i]] = 1 }
    /^module / { name = $2; sub(/[ (].*/, "", name); dropping = (name in skip) }
    !dropping { print }
    /^endmodule/ { dropping = 0 }
  ' >> "$cells"
done

# physical cells without a model (taps, fill, decap) have no pins, and get an empty module
defined=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$cells" $MODELS | sort -u)
connected=$(sed -nE 's/^ ([A-Za-z0-9_]+) [^ ]+ +\(\..*/\1/p' "$netlist" | sort -u)
for master in $(sed -nE 's/^ ([A-Za-z0-9_]+) [^ ]+ +\(\);$/\1/p' "$netlist" | sort -u | comm -23 - <(echo "$defined")); do
  if ! grep -qx "$master" <<< "$connected"; then
    printf 'module %s;\nendmodule\n' "$master" >> "$cells"
  fi
done

# shift
start=$(date +%s)
"$SIMULATE" netlist scan_shift_tb "$bench" "$netlist" "$cells" $MODELS +chains="$chains" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^SCAN ' "$log" | head -20
if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$log" && ! grep -q '^SCAN FAIL' "$log"; then
  echo "scan-sim: PASS, scan shift simulation of $netlist, $seconds s"
  exit 0
fi
grep -v '^SCAN ' "$log" | tail -n 5
echo "scan-sim: FAIL, scan shift simulation of $netlist, exit status $status after $seconds s, log $log"
exit 1
