#!/bin/bash
# ==============================================================================
# ready_sim.sh
# Timed AXI4-Lite requests across a core reset in Poppy
# ==============================================================================

set -uo pipefail

caller=$PWD
cd "$(dirname "$0")/.."
root=$PWD

if [[ -z ${FLOW_HOME:-} ]]; then
  echo "FAIL  ready sim: FLOW_HOME is not set"
  exit 2
fi

# Paths may be given relative to the caller's folder
absolute() {
  if [[ $1 = /* ]]; then echo "$1"; else echo "$caller/$1"; fi
}

results=$root/build/flow/results/asap7/ocelot_sre/base
netlist=$(absolute "${READY_NETLIST:-$results/6_final.v}")
def=$(absolute "${READY_DEF:-$results/6_final.def}")
parasitics=$(absolute "${READY_PARASITICS:-$root/build/signoff/release_3_1/parasitics}")
settings=$(absolute "${READY_SETTINGS:-$root/build/flow/objects/asap7/ocelot_sre/base/vars.tcl}")
constraints=$(absolute "${READY_SDC:-$root/build/flow/constraints/func.sdc}")
offsets=${READY_OFFSETS:-32}
seed=${SEED:-1}

corners=("$@")
[[ ${#corners[@]} -eq 0 ]] && corners=(slow fast)

mkdir -p build
work=$(readlink -f build)/${READY_WORK:-ready_sim}
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for file in "$netlist" "$def" "$settings" "$constraints"; do
  if [[ ! -r $file ]]; then
    echo "FAIL  ready sim: $file is missing"
    exit 2
  fi
done

period=$(sed -nE 's/^set ::clk_core_period ([0-9.]+).*/\1/p' "$constraints" | head -1)
if [[ -z $period ]]; then
  echo "FAIL  ready sim: no clk_core period in $constraints"
  exit 2
fi
period_ns=$(awk -v ps="$period" 'BEGIN { printf "%.6f", ps / 1000 }')

models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=("$models"/asap7sc7p5t_*.v "$models"/empty.v)
for file in "${cells[@]}"; do
  [[ -r $file ]] || { echo "FAIL  ready sim: missing cell model $file"; exit 2; }
done

# The kit's models exist for RVT only, and the thresholds share one function,
# so the simulated copies name every cell by its RVT twin.
rvt() { sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$1" > "$2"; }

rvt "$netlist" "$work/netlist.v" || { echo "FAIL  ready sim: netlist copy"; exit 2; }
printf '%s\n' "${cells[@]}" tests/models/fakeram_256x128.sv tests/models/fakeram7_256x32.sv \
  "$work/netlist.v" tb/sre_tb_acks.sv tb/ocelot_sre_ready_tb.sv > "$work/files.f"

# ------------------------------------------------------------------------------
# Each corner
# ------------------------------------------------------------------------------
# The slow corner is simulated with its maximum delays and the fast one with
# its minimum delays, each from an SDF of its own Liberty and parasitics.
run_corner() {
  local corner=$1 spef delays
  case $corner in
    slow) spef=$parasitics/SS.spef; delays=max ;;
    fast) spef=$parasitics/FF.spef; delays=min ;;
    *)    echo "FAIL  ready sim: unknown corner $corner (slow or fast)"; return 2 ;;
  esac
  local folder=$work/$corner
  rm -rf "$folder"
  mkdir -p "$folder"
  if [[ ! -r $spef ]]; then
    echo "FAIL  ready sim $corner: $spef is missing"
    return 2
  fi

  # SDF
  local started=$SECONDS
  if ! READY_SETTINGS=$settings READY_CORNER=$corner READY_DEF=$def READY_SPEF=$spef \
       READY_SDC=$constraints READY_SDF_FILE=$folder/routed.sdf timeout 900 \
       openroad -no_init -threads 4 -exit tests/ready/ready_sdf.tcl > "$folder/sdf.log" 2>&1 \
     || [[ ! -s $folder/routed.sdf ]]; then
    echo "FAIL  ready sim $corner: no SDF written, see $folder/sdf.log"
    return 1
  fi
  local sdf_time=$((SECONDS - started))

  # An arc written as zero is one the timer skipped, such as a clear arc
  local zero
  zero=$(awk '/IOPATH/ { line = $0; gsub(/\(0\.0000::0\.0000\)|\(\)/, "", line)
                         if (line !~ /[0-9]::[0-9]/) zero++ }
              END { print zero + 0 }' "$folder/routed.sdf")
  if [[ $zero -ne 0 ]]; then
    echo "FAIL  ready sim $corner: $zero delay arcs of zero in the SDF"
    return 1
  fi
  rvt "$folder/routed.sdf" "$folder/netlist.sdf" || return 2

  # Simulation
  # Timing checks only report (+no_notifier): the reset is asynchronous, so
  # its synchronizers and the slave's captures may see it inside their window,
  # and an unknown there would stand for an outcome that silicon resolves.
  # -sdf_port_wires applies the wire delays of the output pins, the
  # clk_ctl_out pin among them.
  started=$SECONDS
  timeout 1800 poppy sim -f "$work/files.f" --top ocelot_sre_ready_tb --timescale 1ns/1ps \
    -sdf "$delays:ocelot_sre_ready_tb.dut=$folder/netlist.sdf" -sdf_port_wires +no_notifier \
    -tchk_report "$folder/checks.tsv" --threads 4 --build-threads 4 --seed "$seed" \
    +core_period_ns="$period_ns" +offsets="$offsets" > "$folder/sim.log" 2>&1
  local status=$?
  local sim_time=$((SECONDS - started))

  # Verdict
  grep -E '^(FAIL|NOTE) ' "$folder/sim.log"
  grep -E '^\[(sdf|tchk)\]' "$folder/sim.log" | cut -c1-200
  local expected=$((3 * offsets * 2))
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/sim.log" | tail -1)
  if [[ -z $result ]]; then
    echo "FAIL  ready sim $corner: no result line, exit $status, see $folder/sim.log"
    return 1
  fi
  local passed=${result%% passed*}
  local failed=${result#*, }
  failed=${failed%% failed}
  local verdict=0
  if [[ $((passed + failed)) -ne $expected ]]; then
    echo "FAIL  ready sim $corner: $((passed + failed)) cases run, $expected expected"
    verdict=1
  fi
  if ! grep -qE '^\[sdf\] .*\(0 not found, 0 CELLTYPE mismatch\)' "$folder/sim.log" \
     || ! grep -qE '^\[sdf\] .*IOPATH ([0-9]+) \(\1 applied\)' "$folder/sim.log" \
     || ! grep -qE '^\[sdf\] .*TIMINGCHECK ([0-9]+) \(\1 applied\)' "$folder/sim.log" \
     || ! grep -qE '^\[sdf\] .*, 0 unresolved\)' "$folder/sim.log" \
     || ! grep -qE '^\[sdf\] .*skipped constructs 0; parse errors 0;' "$folder/sim.log"; then
    echo "FAIL  ready sim $corner: the SDF was not annotated cleanly"
    verdict=1
  fi
  if [[ $failed -ne 0 || $status -ne 0 ]]; then
    verdict=1
  fi

  local times="SDF ${sdf_time} s, simulation ${sim_time} s"
  if [[ $verdict -eq 0 ]]; then
    echo "PASS  ready sim $corner: $result, $times"
  else
    echo "FAIL  ready sim $corner: $result, exit $status, $times, logs in $folder"
  fi
  return $verdict
}

overall=0
for corner in "${corners[@]}"; do
  run_corner "$corner" || overall=1
done
exit $overall
