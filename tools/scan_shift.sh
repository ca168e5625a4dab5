#!/bin/bash
# ==============================================================================
# scan_shift.sh
# Scan chain trace and shift of the routed netlist in Poppy
# ==============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
if [[ -z ${FLOW_HOME:-} ]]; then
  echo "FAIL  scan shift: FLOW_HOME is not set"
  exit 2
fi
variant=${SCAN_VARIANT:-base}
results=$root/build/flow/results/asap7/ocelot_sre/$variant
work=$(readlink -f build)/scan/$variant
settings=$root/build/flow/objects/asap7/ocelot_sre/base/vars.tcl
seed=${SEED:-1}

mode=${1:-}
case $mode in
  "")      name=final ;;
  --timed) name=timed ;;
  --fault) name=fault ;;
  *)       echo "usage: $0 [--timed | --fault]" >&2; exit 2 ;;
esac

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Each step returns the status of its tool, and a time-out returns 124.
trace() {
  local def=$1 table=$2 log=$3
  rm -f "$table"
  SCAN_DEF=$def SCAN_TABLE=$table timeout 900 \
    openroad -no_init -threads 4 -exit scripts/scan_chains.tcl > "$log" 2>&1
}

# The kit models exist for RVT only, and the thresholds share one function, so
# the simulated copy names every cell by its RVT twin. With a fourth argument,
# that SDF is annotated with its minimum delays.
simulate() {
  local netlist=$1 table=$2 folder=$3 sdf=${4:-}
  local models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local cells=("$models"/asap7sc7p5t_*.v "$models"/empty.v)
  local file
  for file in "${cells[@]}"; do
    [[ -r $file ]] || { echo "scan shift: missing cell model $file" >&2; return 2; }
  done

  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$folder/netlist.v" || return 2
  printf '%s\n' "${cells[@]}" tests/models/fakeram_256x128.sv tests/models/fakeram7_256x32.sv \
    "$folder/netlist.v" tests/scan/tb_scan_shift.sv > "$folder/files.f"

  local timing=(-nospecify)
  if [[ -n $sdf ]]; then
    sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$sdf" > "$folder/netlist.sdf" || return 2
    timing=(-sdf "min:tb_scan_shift.dut=$folder/netlist.sdf")
  fi
  local period=()
  [[ -n ${SCAN_PERIOD:-} ]] && period=(+scan_period="$SCAN_PERIOD")

  timeout 1800 poppy sim -f "$folder/files.f" --top tb_scan_shift --timescale 1ns/1ps "${timing[@]}" \
    --threads 4 --build-threads 4 --seed "$seed" +chains="$table" "${period[@]}" > "$folder/sim.log" 2>&1
}

# A status of 0 with no result line is not a pass
sim_result() {
  local status=$1 log=$2
  grep -E '^(PASS|FAIL)  (chain|time-out)|^[0-9]+ passed, ' "$log"
  if [[ $status -eq 0 ]] && ! grep -qE '^16 passed, 0 failed$' "$log"; then
    echo "scan shift: no result line in $log" >&2
    status=1
  fi
  return "$status"
}

stamp() { stat -c '%Y %s' "$results/6_final.def" "$results/6_final.v" 2>/dev/null; }

folder=$work/$name
rm -rf "$folder"
mkdir -p "$folder"
for file in "$results/6_final.def" "$results/6_final.v"; do
  if [[ ! -r $file ]]; then
    echo "FAIL  scan shift: $file is missing"
    exit 1
  fi
done
before=$(stamp)
started=$SECONDS

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------
# The timed run takes the delays of the fast corner, where hold is shortest,
# and fails on any timing check that the simulator reports.
if [[ $name != fault ]]; then
  status=0
  trace "$results/6_final.def" "$folder/chains.txt" "$folder/trace.log" || status=$?
  grep -E '^(chain|PASS|FAIL) ' "$folder/trace.log"
  if [[ $status -eq 0 && ! -s $folder/chains.txt ]]; then
    echo "scan shift: the trace wrote no chain table" >&2
    status=1
  fi

  # The trace reads DEF and the simulation reads Verilog, so both must hold
  # the same scan flip-flops.
  if [[ $status -eq 0 ]]; then
    traced=$(awk '{ sum += $2 } END { print sum + 0 }' "$folder/chains.txt")
    listed=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_' "$results/6_final.v")
    if [[ $traced -ne $listed ]]; then
      echo "FAIL  $traced scan flip-flops traced in DEF, $listed in the netlist"
      status=1
    fi
  fi

  sdf=
  if [[ $status -eq 0 && $name == timed ]]; then
    sdf=$folder/fast.sdf
    if [[ ! -r $settings || ! -r $results/6_final.spef ]]; then
      echo "FAIL  the timed run needs $settings and 6_final.spef"
      status=1
    elif ! SCAN_SETTINGS=$settings SCAN_CORNER=fast SCAN_DEF=$results/6_final.def \
           SCAN_SPEF=$results/6_final.spef SCAN_SDF_FILE=$sdf timeout 900 \
           openroad -no_init -threads 4 -exit tests/scan/scan_sdf.tcl > "$folder/sdf.log" 2>&1 \
         || [[ ! -s $sdf ]]; then
      echo "FAIL  no SDF written, see $folder/sdf.log"
      status=1
    fi
  fi

  if [[ $status -eq 0 ]]; then
    simulate "$results/6_final.v" "$folder/chains.txt" "$folder" ${sdf:+"$sdf"} || status=$?
    sim_result "$status" "$folder/sim.log" || status=$?
  fi

  if [[ $status -eq 0 && $name == timed ]]; then
    grep -E '^\[(sdf|tchk)\]' "$folder/sim.log" | cut -c1-160
    if ! grep -qE '^\[sdf\] .*\(0 not found, 0 CELLTYPE mismatch\).*parse errors 0;' "$folder/sim.log"; then
      echo "FAIL  the SDF was not annotated cleanly"
      status=1
    fi
    if ! grep -qE '^\[tchk\] .*: 0 violation\(s\)' "$folder/sim.log"; then
      echo "FAIL  timing checks were violated, see $folder/sim.log"
      status=1
    fi
  fi

  if [[ $(stamp) != "$before" ]]; then
    echo "FAIL  the routed design changed during the check, run it again"
    status=1
  fi

  elapsed=$((SECONDS - started))
  if [[ $status -eq 0 ]]; then
    echo "PASS  scan shift${sdf:+, timed}: 16 chains, $(grep -oE 'lengths [0-9]+ to [0-9]+, spread [0-9]+' "$folder/trace.log"), ${elapsed} s"
  else
    echo "FAIL  scan shift: exit $status, logs in $folder, ${elapsed} s"
  fi
  exit "$status"
fi

# ------------------------------------------------------------------------------
# Fault case
# ------------------------------------------------------------------------------
# Two scan inputs are swapped in a copy of the routed design. The trace of
# that copy must fail, and so must its simulation against the chain table of
# the routed design.
if ! trace "$results/6_final.def" "$folder/reference.txt" "$folder/reference.log"; then
  echo "FAIL  fault case: the routed design does not trace, see $folder/reference.log"
  exit 2
fi

if ! SOURCE_DEF=$results/6_final.def CASE_DEF=$folder/case.def CASE_NETLIST=$folder/case.v \
     timeout 900 openroad -no_init -threads 4 -exit tests/cases/scan_swapped_inputs.tcl > "$folder/case.log" 2>&1 \
   || [[ ! -s $folder/case.def || ! -s $folder/case.v ]]; then
  echo "FAIL  fault case: the case was not written, see $folder/case.log"
  exit 2
fi

caught=0
trace_status=0
trace "$folder/case.def" "$folder/chains.txt" "$folder/trace.log" || trace_status=$?
grep -E '^FAIL ' "$folder/trace.log" | sed 's/^/  trace: /'
if [[ $trace_status -ne 1 ]] || ! grep -qE '^FAIL  chain [0-9]+:' "$folder/trace.log"; then
  echo "FAIL  fault case: the trace did not fail on a chain (exit $trace_status)"
else
  caught=$((caught + 1))
fi

sim_status=0
simulate "$folder/case.v" "$folder/reference.txt" "$folder" || sim_status=$?
grep -E '^FAIL |passed, ' "$folder/sim.log" | sed 's/^/  simulation: /'
if [[ $sim_status -ne 1 ]] || ! grep -qE '^FAIL  chain' "$folder/sim.log"; then
  echo "FAIL  fault case: the simulation did not fail on a chain (exit $sim_status)"
else
  caught=$((caught + 1))
fi

elapsed=$((SECONDS - started))
if [[ $caught -eq 2 ]]; then
  echo "PASS  fault case: trace and simulation both failed as they must, ${elapsed} s"
  exit 0
fi
echo "FAIL  fault case: $caught of 2 checks failed on it, logs in $folder, ${elapsed} s"
exit 1
