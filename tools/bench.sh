#!/bin/bash
# ============================================================================
# bench.sh
# Every run of the top-level testbench in Poppy
# ============================================================================

set -u
cd "$(dirname "$0")/.."

runs="workload images trigger ecc noc_error registers hazard reset_core reset_ctl reset_cfg reset_noc scan"
[ $# -gt 0 ] && runs="$*"
# The clk_core period of the grade that the design description states, unless
# PERIOD_NS gives another
period=${PERIOD_NS:-$(python3 -c 'import json; print([c for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"][0]["period_ns"])')} || exit 1
[ -n "$period" ] || { echo "FAIL  no clk_core period in design.json"; exit 1; }
logs=build/bench/poppy
mkdir -p "$logs"
failed=0

# File list from the design description, so that it follows the sources, and
# the cell and SRAM models that the sign-off command brings for itself
python3 - > build/bench/bench.f <<'LIST'
import glob
import json
design = json.load(open("design.json"))
bench = design["bench"]
for folder in design["inc"] + bench["inc"]:
    print("+incdir+" + folder)
for name in design["files"] + bench["files"]:
    print(name)
for name in sorted(glob.glob("tests/models/*.sv")):
    print(name)
LIST

for run in $runs; do
  log="$logs/$run.log"
  poppy sim --threads 1 -f build/bench/bench.f --top ocelot_sre_tb +test="$run" +period_ns="$period" > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-12s pass\n' "$run"
  else
    printf '%-12s FAIL  %s\n' "$run" "$(grep -m1 -E '^ERROR|BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^/             /'
done

echo "$failed of $(echo $runs | wc -w) runs failed at $period ns, logs in $logs"
[ "$failed" -eq 0 ]
