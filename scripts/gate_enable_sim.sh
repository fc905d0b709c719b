#!/bin/bash
# usage: scripts/gate_enable_sim.sh WORK_DIR RTL_FILE...
# Runs every run of the testbench with the block's monitors bound into the design (GATE_MONITOR, one or more
# files): for rfp, one on every clock gate, so that a gate that opens in a cycle other than the ones the
# specification states fails the run, and one on the LQ record, so that a row whose context low bits or confidence
# are not zero between its D1 and D4 writes fails it. SIMULATE, MODELS and GATE_MONITOR come from make; the bench
# and its runs are read from design.json, or from the description that DESIGN_JSON_BENCH names.
set -uo pipefail

work=$1
shift
monitor=${GATE_MONITOR:-}
if [ -z "$monitor" ]; then
  echo "GATE FAIL GATE_MONITOR names no monitor"
  exit 1
fi
design=${DESIGN_JSON_BENCH:-design.json}
bench_top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])") || {
  echo "GATE FAIL the bench top cannot be read from $design"; exit 1; }
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || {
  echo "GATE FAIL the first clock's period cannot be read from $design"; exit 1; }
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") || {
  echo "GATE FAIL the bench files cannot be read from $design"; exit 1; }
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
if [ ${#runs[@]} -eq 0 ]; then
  echo "GATE FAIL $design lists no bench runs"
  exit 1
fi
for file in $monitor $bench_files "$@" $MODELS; do
  if [ ! -s "$file" ]; then
    echo "GATE FAIL $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# every run must pass and must have compared the gates
failed=0
index=0
for run in "${runs[@]}"; do
  log=$work/run_$index.log
  "$SIMULATE" rtl "$bench_top" "$@" $MODELS $bench_files $monitor $run +gate_monitor +period_ns=$period > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && grep -q 'gates: [0-9]* clock-gate cells' "$log"; then
    echo "gate-enable: pass $run"
  else
    grep -m 3 -E 'ERROR|FAIL' "$log"
    echo "gate-enable: fail $run, exit status $status, log $log"
    failed=$((failed + 1))
  fi
  index=$((index + 1))
done

if [ $failed -eq 0 ]; then
  echo "gate-enable-sim: PASS, ${#runs[@]} runs with the monitors of $monitor"
  exit 0
fi
echo "gate-enable-sim: FAIL, $failed of ${#runs[@]} runs"
exit 1
