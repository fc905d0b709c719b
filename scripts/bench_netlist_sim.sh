#!/bin/bash
# usage: scripts/bench_netlist_sim.sh WORK_DIR NETLIST
# Runs every run of the testbench on a netlist with the kit's cell models and 100 ps on every flop and latch
# output, so that a request taken just before a clock edge reaches the synchronizer one edge later, as it can in
# silicon. SIMULATE, PLATFORM_DIR and MODELS come from make; the bench and its runs are read from design.json, or
# from the description that DESIGN_JSON_BENCH names.
set -uo pipefail

work=$1
netlist=$2
design=${DESIGN_JSON_BENCH:-design.json}
bench_top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])") || {
  echo "BENCH FAIL the bench top cannot be read from $design"; exit 1; }
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || {
  echo "BENCH FAIL the first clock's period cannot be read from $design"; exit 1; }
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") || {
  echo "BENCH FAIL the bench files cannot be read from $design"; exit 1; }
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
if [ ${#runs[@]} -eq 0 ]; then
  echo "BENCH FAIL $design lists no bench runs"
  exit 1
fi
for file in "$netlist" $bench_files $MODELS; do
  if [ ! -s "$file" ]; then
    echo "BENCH FAIL $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# cell models
# The kit models its RVT cells only, so the LVT and SLVT cells get renamed copies, and the cells that the
# project models itself are left out of them.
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
if ! grep -q 'buf #0.1' "$cells"; then
  echo "BENCH FAIL no flop output of the kit's models took the delay"
  exit 1
fi

# taps, fill and decap have no pins and no model
defined=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$cells" $MODELS | sort -u)
connected=$(sed -nE 's/^ ([A-Za-z0-9_]+) [^ ]+ +\(\..*/\1/p' "$netlist" | sort -u)
for master in $(sed -nE 's/^ ([A-Za-z0-9_]+) [^ ]+ +\(\);$/\1/p' "$netlist" | sort -u | comm -23 - <(echo "$defined")); do
  if ! grep -qx "$master" <<< "$connected"; then
    printf 'module %s;\nendmodule\n' "$master" >> "$cells"
  fi
done

# every run must pass
failed=0
index=0
for run in "${runs[@]}"; do
  log=$work/run_$index.log
  "$SIMULATE" netlist "$bench_top" "$netlist" "$cells" $MODELS $bench_files $run +period_ns=$period > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "bench-netlist: pass $run"
  else
    grep -m 3 -E 'ERROR|FAIL' "$log"
    echo "bench-netlist: fail $run, exit status $status, log $log"
    failed=$((failed + 1))
  fi
  index=$((index + 1))
done

if [ $failed -eq 0 ]; then
  echo "bench-netlist-sim: PASS, ${#runs[@]} runs on $netlist with 100 ps flop outputs"
  exit 0
fi
echo "bench-netlist-sim: FAIL, $failed of ${#runs[@]} runs on $netlist"
exit 1
