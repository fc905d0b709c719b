#!/bin/bash
# usage: tools/simulate.sh rtl|netlist TOP FILE... [+PLUSARG...] [PARAMETER=VALUE...]
# Runs in four states. A netlist runs without its cells' specify blocks, from unknown flop states.
set -euo pipefail

kind=$1
top=$2
shift 2

options=(--top "$top" --seed 1 --timescale 1ns/1ps --threads "${THREADS:-1}")
case $kind in
  rtl) ;;
  netlist) options+=(-nospecify) ;;
  *) echo "simulate.sh: the first word must be rtl or netlist" >&2; exit 2 ;;
esac

# a word with an equals sign and no leading plus sets a parameter of the testbench
words=()
for word in "$@"; do
  if [[ $word =~ ^[A-Za-z_][A-Za-z0-9_]*= ]]; then
    options+=(-G "$word")
  else
    words+=("$word")
  fi
done

exec poppy sim "${options[@]}" "${words[@]}"
