#!/bin/bash
# ==============================================================================
# prove.sh
# Sequential equivalence of RTL mutants against the RTL
# ==============================================================================

set -uo pipefail

cd "$(dirname "$0")/../.."
cases_file=tests/proofs/cases.txt
work=$(readlink -f "${PROOF_WORK:-build/proofs}")
seconds=${PROOF_SECONDS:-600}
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Tools and cases
# ------------------------------------------------------------------------------
for tool in yosys yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    exit 2
  fi
done

mapfile -t names < <(grep -vE '^\s*(#|$)' "$cases_file" | cut -d'|' -f1 | tr -d ' ')
[ $# -gt 0 ] && names=("$@")

# Sources for every scope, with the kit cells taken from the simulation models
mapfile -t rtl < <(python3 -c '
import json
skip = {"rtl/ocelot_sre.sv", "rtl/sre_clock_mux.sv", "rtl/sre_clock_buffer.sv",
        "rtl/sre_sram_256x128.sv", "rtl/sre_sram_256x32.sv"}
print("\n".join(f for f in json.load(open("design.json"))["files"] if f not in skip))')
models=(tests/models/ICGx1_ASAP7_75t_R.sv)

failed=0

for name in "${names[@]}"; do
  row=$(grep -E "^\s*$name\s*\|" "$cases_file")
  if [ -z "$row" ]; then
    echo "FAIL  $name: no such case in $cases_file"
    failed=$((failed + 1))
    continue
  fi
  IFS='|' read -r _ expected scope file line original mutated <<< "$row"
  expected=$(echo $expected)
  scope=$(echo $scope)
  file=$(echo $file)
  line=$(echo $line)
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # ----------------------------------------------------------------------------
  # Mutated copy
  # ----------------------------------------------------------------------------
  mutant=$dir/$(basename "$file")
  if ! ORIGINAL="$original" MUTATED="$mutated" python3 - "$file" "$line" "$mutant" <<'EDIT'
import os, sys
source, line, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
original = os.environ["ORIGINAL"].strip()
mutated = os.environ["MUTATED"].strip()
lines = open(source).read().split("\n")
if original not in lines[line - 1]:
    sys.exit(f"{source}:{line} no longer holds '{original}'")
lines[line - 1] = lines[line - 1].replace(original, mutated, 1)
open(target, "w").write("\n".join(lines))
EDIT
  then
    echo "FAIL  $name: the mutation does not apply"
    failed=$((failed + 1))
    continue
  fi
  gate_rtl=("${rtl[@]/#$file/$mutant}")

  # ----------------------------------------------------------------------------
  # Miter
  # ----------------------------------------------------------------------------
  # Clock gates make a second clock, so every register is sampled on one
  # global step, and both copies start from zeros.
  read_options="--top $scope --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 -Irtl"
  cat > "$dir/miter.ys" <<EOF
read_slang $read_options ${models[*]} ${rtl[*]}
proc
flatten
rename $scope gold
design -stash gold
read_slang $read_options ${models[*]} ${gate_rtl[*]}
proc
flatten
rename $scope gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
clk2fflogic
setundef -init -zero
setundef -undriven -zero
opt -fast
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit $dir/miter.aig
EOF
  if ! TMPDIR=/tmp yosys -q -l "$dir/miter.log" -s "$dir/miter.ys" > /dev/null 2>&1 || [ ! -s "$dir/miter.aig" ]; then
    echo "FAIL  $name: no miter, see $dir/miter.log"
    failed=$((failed + 1))
    continue
  fi

  # ----------------------------------------------------------------------------
  # Proof
  # ----------------------------------------------------------------------------
  timeout $((seconds + 60)) yosys-abc -c "read_aiger $dir/miter.aig; strash; dprove -T $seconds -v" > "$dir/proof.log" 2>&1
  if grep -q 'Networks are equivalent' "$dir/proof.log"; then
    result=equal
  elif grep -q 'Networks are not equivalent' "$dir/proof.log"; then
    result=differ
  else
    result=undecided
  fi

  if [ "$result" = "$expected" ]; then
    echo "PASS  $name: $result at the outputs of $scope, as expected"
  else
    echo "FAIL  $name: $result at the outputs of $scope, expected $expected, see $dir/proof.log"
    failed=$((failed + 1))
  fi
done

echo "$failed of ${#names[@]} proofs failed"
[ "$failed" -eq 0 ]
