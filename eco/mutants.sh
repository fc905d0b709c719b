#!/bin/bash
# usage: eco/mutants.sh MUTANT_LIST
# Each line of the list is a name, a file of the patched RTL and a sed expression. Every mutant is applied to a
# copy of the patched RTL, and the patched bench's runs go in turn until one fails; a mutant that no run
# catches fails the check. ECO_SRC, DESIGN_JSON_BENCH, SIMULATE, MODELS and WORK come from make.
set -uo pipefail

list=$1
design=${DESIGN_JSON_BENCH:?}
if [ ! -s "$list" ] || [ ! -s "$design" ]; then
  echo "MUTANTS FAIL $list or $design is missing"
  exit 1
fi
bench_top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])") || exit 1
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || exit 1
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))")
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
rm -rf "$WORK"
mkdir -p "$WORK"

survivors=0
count=0
while IFS='|' read -r name file expression; do
  name=$(echo "$name" | xargs)
  file=$(echo "$file" | xargs)
  expression=$(echo "$expression" | sed 's/^ *//')
  if [ -z "$name" ] || [[ $name == \#* ]]; then
    continue
  fi
  count=$((count + 1))
  copy=$WORK/$name
  mkdir -p "$copy"
  source_file=$ECO_SRC/rtl/$file
  sed -e "$expression" "$source_file" > "$copy/$file"
  if cmp -s "$source_file" "$copy/$file"; then
    echo "mutant $name: FAIL, the expression changes nothing in $file"
    survivors=$((survivors + 1))
    continue
  fi
  files=()
  for path in "${rtl[@]}"; do
    if [ "$path" = "$source_file" ]; then
      files+=("$copy/$file")
    else
      files+=("$path")
    fi
  done
  caught=""
  index=0
  for run in "${runs[@]}"; do
    log=$copy/run_$index.log
    "$SIMULATE" rtl "$bench_top" "${files[@]}" $MODELS "${bench[@]}" $run +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
      caught=$run
      break
    fi
    index=$((index + 1))
  done
  if [ -n "$caught" ]; then
    echo "mutant $name: caught by $caught"
  else
    echo "mutant $name: FAIL, every run passes"
    survivors=$((survivors + 1))
  fi
done < "$list"

if [ $count -eq 0 ]; then
  echo "eco-mutants: FAIL, $list holds no mutant"
  exit 1
fi
if [ $survivors -gt 0 ]; then
  echo "eco-mutants: FAIL, $survivors of $count mutants survive"
  exit 1
fi
echo "eco-mutants: PASS, $count of $count mutants caught"
