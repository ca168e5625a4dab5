#!/bin/bash
# ==============================================================================
# bench_faults.sh
# Faults that only a named bench case catches, each seen to fail it
# ==============================================================================
#
# Usage: bench_faults.sh OUT_DIR [NAME ...]
#
# BENCH_DESIGN names the design description (design.json by default) and
# BENCH_CASES the list of faults (tests/cases/bench_faults.txt by default).
#
# Each row of tests/cases/bench_faults.txt edits one RTL line in a copy of the
# sources, builds the top-level bench in Verilator and runs one bench run. A
# fault passes when that run ends with BENCH FAIL and its first error comes
# after the row's text, the note that the bench case under test prints as it
# begins, so that no earlier case caught it. A row whose edit does not apply,
# a build that fails, a run that passes or ends without a verdict, or a first
# error before the note is a failure of this script.

set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p "$1" || exit 1
out_dir=$(readlink -f "$1")
shift
cases_file=${BENCH_CASES:-tests/cases/bench_faults.txt}
design=${BENCH_DESIGN:-design.json}
if [ -z "$out_dir" ] || [ "$out_dir" = / ]; then
  echo "FAIL  no output folder"
  exit 1
fi

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    exit 2
  fi
done

# The clk_core period that the design description states
period=$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0]["period_ns"])' "$design") \
  && [ -n "$period" ] || { echo "FAIL  no clk_core period in $design"; exit 1; }

mapfile -t names < <(grep -vE '^\s*(#|$)' "$cases_file" | cut -d'|' -f1 | tr -d ' ')
[ $# -gt 0 ] && names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  echo "FAIL  no fault in $cases_file"
  exit 2
fi

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
rtl_dir=$(dirname "${rtl[0]}")
bench_dir=$(dirname "${bench[0]}")
models=(tests/models/*.sv)

failed=0
for name in "${names[@]}"; do
  row=$(grep -E "^\s*$name\s*\|" "$cases_file")
  if [ -z "$row" ]; then
    echo "FAIL  $name: no such fault in $cases_file"
    failed=$((failed + 1))
    continue
  fi
  # Fields are split at each | that no backslash escapes
  IFS=$'\x1f' read -r _ run file line original mutated text < <(python3 -c '
import re, sys
fields = [field.replace("\\|", "|") for field in re.split(r"(?<!\\)\|", sys.argv[1])]
print("\x1f".join(fields))' "$row")
  run=$(echo $run)
  file=$(echo $file)
  line=$(echo $line)
  text=$(echo "$text" | sed -E 's/^ +| +$//g')
  dir=$out_dir/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # The faulty copy of one RTL file
  mutant=$dir/$(basename "$file")
  if ! ORIGINAL="$original" MUTATED="$mutated" python3 scripts/edit_line.py "$file" "$line" "$mutant"
  then
    echo "FAIL  $name: the fault does not apply"
    failed=$((failed + 1))
    continue
  fi
  sources=("${rtl[@]/#$file/$mutant}")

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
       --x-initial unique --x-assign unique --top-module ocelot_sre_tb -o bench \
       --Mdir "$dir/obj" -I"$bench_dir" -I"$rtl_dir" "${models[@]}" "${sources[@]}" "${bench[@]}" \
       > "$dir/build.log" 2>&1; then
    echo "FAIL  $name: the bench does not build, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi

  timeout 120 "$dir/obj/bench" +verilator+seed+1 "+test=$run" +period_ns="$period" > "$dir/run.log" 2>&1
  status=$?
  if grep -q '^BENCH PASS' "$dir/run.log" && ! grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "FAIL  $name: run $run passed on the fault"
    failed=$((failed + 1))
  elif ! grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "FAIL  $name: run $run ended without a verdict (exit $status), see $dir/run.log"
    failed=$((failed + 1))
  else
    # The first error must come after the note of the case under test
    note_line=$(grep -nF -- "$text" "$dir/run.log" | head -1 | cut -d: -f1)
    error_line=$(grep -nE '^ERROR |%Error|Assertion failed' "$dir/run.log" | head -1 | cut -d: -f1)
    if [ -z "$note_line" ]; then
      echo "FAIL  $name: run $run failed before the case '$text' began, see $dir/run.log"
      failed=$((failed + 1))
    elif [ -z "$error_line" ] || [ "$error_line" -lt "$note_line" ]; then
      echo "FAIL  $name: run $run failed, but not in the case '$text', see $dir/run.log"
      failed=$((failed + 1))
    else
      echo "PASS  $name: run $run failed in the case '$text': $(sed -n "${error_line}p" "$dir/run.log" | cut -c1-120)"
    fi
  fi
done

echo "$failed of ${#names[@]} faults not caught as expected"
[ "$failed" -eq 0 ]
