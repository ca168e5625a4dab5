#!/bin/bash
# ==============================================================================
# bench_depths.sh
# Bench runs at each crossing FIFO depth and clk_core period
# ==============================================================================
#
# Usage: bench_depths.sh OUT_DIR [RUN ...]
#
# Runs default to every run of the design description (BENCH_DESIGN,
# design.json by default). BENCH_DEPTHS, BENCH_PERIODS and BENCH_SECONDS
# replace the depths (6 8 10), the clk_core periods of both grades and the
# time-out of a run (bench.seconds of the design description).

set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p "$1" || exit 1
out_dir=$(readlink -f "$1")
shift
design=${BENCH_DESIGN:-design.json}
depths=${BENCH_DEPTHS:-6 8 10}
periods=${BENCH_PERIODS:-0.8 0.941176}
jobs=4

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    exit 2
  fi
done

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
seconds=${BENCH_SECONDS:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$design")}
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ $# -gt 0 ] && runs=("$@")
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ -z "$seconds" ] || [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL  no sources, time budget or runs in $design"
  exit 2
fi
rtl_dir=$(dirname "${rtl[0]}")
bench_dir=$(dirname "${bench[0]}")
models=(tests/models/*.sv)

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------
failed=0
total=0
built=()
for depth in $depths; do
  dir=$out_dir/depth_$depth
  rm -rf "$dir"
  mkdir -p "$dir"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $jobs \
       --x-initial unique --x-assign unique --top-module ocelot_sre_tb -o bench \
       +define+SRE_TB_SETS_DEPTH -GCROSSING_FIFO_DEPTH="$depth" \
       --Mdir "$dir/obj" -I"$bench_dir" -I"$rtl_dir" "${models[@]}" "${rtl[@]}" "${bench[@]}" \
       > "$dir/build.log" 2>&1; then
    built+=("$depth")
  else
    echo "FAIL  depth $depth: the bench does not build, see $dir/build.log"
    failed=$((failed + ${#runs[@]} * $(echo $periods | wc -w)))
    total=$((total + ${#runs[@]} * $(echo $periods | wc -w)))
  fi
done

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# A run passes only with BENCH PASS and no BENCH FAIL before its time-out.
# Each run writes its verdict line to its own file, read back in order below.
run_one() {
  local depth=$1 period=$2 run=$3
  local log=$out_dir/depth_$depth/${run}_$period.log
  local start status verdict first wall
  start=$(date +%s.%N)
  timeout "$seconds" "$out_dir/depth_$depth/obj/bench" +verilator+seed+1 "+test=$run" +period_ns="$period" > "$log" 2>&1
  status=$?
  wall=$(python3 -c "import sys, time; print('%.1f' % (time.time() - float(sys.argv[1])))" "$start")
  if [ $status -eq 124 ]; then
    verdict="FAIL  time-out after $seconds s"
  elif grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    verdict="PASS"
  elif grep -q 'BENCH FAIL' "$log"; then
    first=$(grep -m1 -E '^ERROR |%Error|Assertion failed' "$log" | cut -c1-140)
    verdict="FAIL  ${first:-$(grep -m1 'BENCH FAIL' "$log")}"
  else
    verdict="FAIL  no verdict (exit $status)"
  fi
  printf '%-6s %-9s %-14s %6s s  %s\n' "$depth" "$period" "$run" "$wall" "$verdict" > "$log.verdict"
}

printf '%-6s %-9s %-14s %8s  %s\n' depth period run wall verdict
for depth in "${built[@]}"; do
  for period in $periods; do
    for run in "${runs[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do wait -n; done
      run_one "$depth" "$period" "$run" &
      total=$((total + 1))
    done
  done
done
wait

for depth in "${built[@]}"; do
  for period in $periods; do
    for run in "${runs[@]}"; do
      line=$(cat "$out_dir/depth_$depth/${run}_$period.log.verdict" 2>/dev/null)
      if [ -z "$line" ]; then
        echo "FAIL  depth $depth, $period ns, $run: no verdict written"
        failed=$((failed + 1))
        continue
      fi
      echo "$line"
      case "$line" in *" s  PASS") ;; *) failed=$((failed + 1)) ;; esac
    done
  done
done

echo "$failed of $total runs failed, logs in $out_dir"
[ "$failed" -eq 0 ]
