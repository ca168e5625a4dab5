#!/bin/bash
# ============================================================================
# run_steps.sh
# Runs make targets in order and totals them
# ============================================================================
#
# Usage: run_steps.sh LOG_DIR TARGET ...
# Every target runs, whatever the ones before it gave, so that one run shows
# every failure. A target that cannot run counts as failed.

set -u
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
for target in "$@"; do
  start=$(date +%s)
  make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    echo "PASS  $target (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $target (${seconds} s, exit $status), last lines of $log_dir/$target.log:"
    tail -15 "$log_dir/$target.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
