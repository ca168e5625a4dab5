#!/bin/bash
# ==============================================================================
# xcheck.sh
# Four-state reset check of the RTL in Poppy
# ==============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
work=$(readlink -f build)/xcheck
mkdir -p "$work"

mode=${1:-}
case $mode in
  "")       name=rtl ;;
  --mutant) name=mutant ;;
  *)        echo "usage: $0 [--mutant]" >&2; exit 2 ;;
esac

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Without its reset the freeze decision is unknown through reset, and the 64
# freeze enables, which hold their own value, stay unknown after it until the
# release sequence reaches each of them.
if [[ $mode == --mutant ]]; then
  original=rtl/sre_cut_sequencer.sv
  mutant=$work/mutant/sre_cut_sequencer.sv
  mkdir -p "$(dirname "$mutant")"
  sed "/freeze_decision <= 1'b1;/d" "$original" > "$mutant"
  if cmp -s "$original" "$mutant"; then
    echo "xcheck: the mutation no longer applies to $original" >&2
    exit 2
  fi
  rtl=("${rtl[@]/#$original/$mutant}")
fi

list=$work/$name.f
printf '%s\n' "${rtl[@]}" tests/models/*.sv tests/xcheck/tb_reset_xcheck.sv > "$list"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
log=$work/$name.log
status=0
poppy sim -f "$list" --top tb_reset_xcheck --timescale 1ns/1ps \
  --threads 4 --build-threads 4 --seed 1 > "$log" 2>&1 || status=$?

grep -E '^(FAIL|NOTE)|samples over|passed, ' "$log" || true
if [[ $status -eq 0 ]] && ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
  echo "xcheck: no result line in $log" >&2
  status=1
fi
echo "xcheck: $name exit $status, log $log"
exit $status
