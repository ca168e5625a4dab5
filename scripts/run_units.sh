#!/bin/bash
# ============================================================================
# run_units.sh
# Runs every unit testbench and totals the checks
# ============================================================================
#
# Usage: SIM_RUN="<simulator command>" run_units.sh OUT_DIR FLAG:LIST:TOP ...

set -u
out_dir=$1
shift
mkdir -p "$out_dir"

passed=0
failed=0
broken=0

for entry in "$@"; do
  IFS=: read -r flag list top <<< "$entry"
  log="$out_dir/$top.log"

  # A run that ends without a count line, or exits nonzero, is a failure
  $SIM_RUN "$flag" "$list" --top "$top" > "$log" 2>&1
  status=$?
  line=$(grep -E '^[^ ]*:? *[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL  $top: no count line (exit $status)"
    broken=$((broken + 1))
    continue
  fi
  good=$(sed -E 's/.*\b([0-9]+) passed.*/\1/' <<< "$line")
  bad=$(sed -E 's/.*passed, ([0-9]+) failed.*/\1/' <<< "$line")
  if [ "$status" -ne 0 ] || [ "$bad" -ne 0 ]; then
    echo "FAIL  $top: $good passed, $bad failed (exit $status)"
    broken=$((broken + 1))
  else
    echo "PASS  $top: $good passed"
  fi
  passed=$((passed + good))
  failed=$((failed + bad))
done

echo "unit: $passed passed, $failed failed"
[ "$broken" -eq 0 ]
