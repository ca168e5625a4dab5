#!/bin/bash
# ==============================================================================
# prove.sh
# Proofs about RTL mutants: equivalence and properties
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
skip = {"rtl/ocelot_sre.sv", "rtl/sre_clock_mux.sv", "rtl/sre_clock_buffer.sv"}
print("\n".join(f for f in json.load(open("design.json"))["files"] if f not in skip))')
models=(tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram_256x128.sv tests/models/fakeram7_256x32.sv)
harness=(tests/proofs/*.sv)

failed=0

for name in "${names[@]}"; do
  row=$(grep -E "^\s*$name\s*\|" "$cases_file")
  if [ -z "$row" ]; then
    echo "FAIL  $name: no such case in $cases_file"
    failed=$((failed + 1))
    continue
  fi
  IFS='|' read -r _ expected scope file line original mutated register <<< "$row"
  expected=$(echo $expected)
  scope=$(echo $scope)
  file=$(echo $file)
  line=$(echo $line)
  register=$(echo ${register:-})
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  case "$expected" in
    equal|differ)  mode=miter ;;
    diverges)      mode=shadow ;;
    holds|fails)   mode=property ;;
    *)
      echo "FAIL  $name: unknown outcome '$expected'"
      failed=$((failed + 1))
      continue
      ;;
  esac
  [ "$expected" = equal ] && [ -n "$register" ] && mode=shadow
  if [ "$mode" = shadow ] && [ -z "$register" ]; then
    echo "FAIL  $name: a shadow proof needs the mutated register"
    failed=$((failed + 1))
    continue
  fi

  # ----------------------------------------------------------------------------
  # Mutated copy
  # ----------------------------------------------------------------------------
  gate_rtl=("${rtl[@]}")
  if [ "$file" != "-" ]; then
    mutant=$dir/$(basename "$file")
    if ! ORIGINAL="$original" MUTATED="$mutated" python3 scripts/edit_line.py "$file" "$line" "$mutant"
    then
      echo "FAIL  $name: the mutation does not apply"
      failed=$((failed + 1))
      continue
    fi
    gate_rtl=("${rtl[@]/#$file/$mutant}")
  elif [ "$mode" != property ]; then
    echo "FAIL  $name: an equivalence case needs a mutation"
    failed=$((failed + 1))
    continue
  fi

  # ----------------------------------------------------------------------------
  # Flat copies
  # ----------------------------------------------------------------------------
  # Every copy starts from zeros. An SRAM macro is cut out: its pins become
  # outputs and its read data an input. Registers behind clock gates are cut
  # out in the same way (cut_registers.py), so the rest runs on clk alone.
  # Where two copies are compared, the outputs of a cut are compared like any
  # other and its inputs are shared, which holds both copies' contents alike
  # for as long as their outputs agree. A single copy sees every value that a
  # cut can give.
  # An input left unconnected would be tied to 0 further down, which holds
  # the scope to less than the block can do, so it stops the build instead.
  read_options="--top $scope --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 -Irtl"
  read_options+=" -Werror=unconnected-input-port"
  read_options+=" --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_256x32"
  read_options+=" --blackboxed-module ICGx1_ASAP7_75t_R"
  copies=(gate)
  [ "$mode" != property ] && copies=(gold gate)
  built=1
  for copy in "${copies[@]}"; do
    sources=("${gate_rtl[@]}")
    [ "$copy" = gold ] && sources=("${rtl[@]}")
    cut_options=()
    [ "$mode" = shadow ] && cut_options=(--state)
    if [ "$mode" = shadow ] && [ "$copy" = gate ]; then
      for kept in $register; do
        cut_options+=(--keep "$kept")
      done
    fi
    cat > "$dir/$copy.ys" <<EOF
read_slang $read_options ${models[*]} ${sources[*]} ${harness[*]}
proc
flatten
expose -evert t:fakeram* t:ICGx1*
delete =fakeram_256x128 =fakeram7_256x32 =ICGx1_ASAP7_75t_R
memory -nomap
memory_map
opt_clean -purge
write_rtlil $dir/$copy.il
EOF
    if ! TMPDIR=/tmp yosys -q -l "$dir/$copy.log" -s "$dir/$copy.ys" > /dev/null 2>&1 \
       || ! python3 tests/proofs/cut_registers.py "$dir/$copy.il" "$dir/$copy.cut.il" "${cut_options[@]}" \
            >> "$dir/$copy.log" 2>&1; then
      built=0
    fi
  done

  # ----------------------------------------------------------------------------
  # Design to prove
  # ----------------------------------------------------------------------------
  # A miter compares the two copies from zeros. The shadow wrapper
  # (shadow_top.py) runs the mutant on the RTL's registers, all but the
  # mutated one, and compares their next values too. A check module's single
  # output 'bad' is its property's failure.
  case "$mode" in
    miter)
      cat > "$dir/design.ys" <<EOF
read_rtlil $dir/gold.cut.il
select -assert-none t:\$dff i:clk %co1:+[CLK] %d
rename $scope gold
design -stash gold
read_rtlil $dir/gate.cut.il
select -assert-none t:\$dff i:clk %co1:+[CLK] %d
rename $scope gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
EOF
      ;;
    shadow)
      if [ "$built" -eq 1 ] && ! python3 tests/proofs/shadow_top.py "$dir/gold.cut.il" "$dir/gate.cut.il" \
           > "$dir/shadow.v" 2> "$dir/shadow.log"; then
        built=0
      fi
      cat > "$dir/design.ys" <<EOF
read_rtlil $dir/gold.cut.il
select -assert-none t:\$dff
rename $scope gold
read_rtlil $dir/gate.cut.il
select -assert-none t:\$dff i:clk %co1:+[CLK] %d
rename $scope gate
read_verilog $dir/shadow.v
hierarchy -top shadow_top
proc
flatten
EOF
      ;;
    property)
      cat > "$dir/design.ys" <<EOF
read_rtlil $dir/gate.cut.il
select -assert-none t:\$dff i:clk %co1:+[CLK] %d
hierarchy -top $scope
select -assert-count 1 o:bad
delete -output o:* o:bad %d
EOF
      ;;
  esac
  cat >> "$dir/design.ys" <<EOF
setundef -init -zero
setundef -undriven -zero
opt -fast
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
select -assert-count 1 o:*
write_aiger -zinit $dir/design.aig
EOF
  if [ "$built" -eq 0 ] || ! TMPDIR=/tmp yosys -q -l "$dir/design.log" -s "$dir/design.ys" > /dev/null 2>&1 \
     || [ ! -s "$dir/design.aig" ]; then
    echo "FAIL  $name: no design to prove, see the logs in $dir"
    failed=$((failed + 1))
    continue
  fi

  # ----------------------------------------------------------------------------
  # Proof
  # ----------------------------------------------------------------------------
  # A miter goes to the combined engine, the others to a bounded search and
  # then to property-directed reachability, first on the design as built and
  # then after equivalent registers are merged. ABC runs in the case's folder,
  # where it may leave files of its own.
  if [ "$mode" = miter ]; then
    (cd "$dir" && timeout $((seconds + 60)) yosys-abc -c "read_aiger design.aig; strash; dprove -T $seconds -v") > "$dir/proof.log" 2>&1
    if grep -qi 'Networks are equivalent' "$dir/proof.log"; then
      result=equal
    elif grep -qi 'Networks are not equivalent' "$dir/proof.log"; then
      result=differ
    else
      result=undecided
    fi
  else
    # Bounded search first, since a failure often lies deeper than
    # reachability finds it in the same time
    result=undecided
    (cd "$dir" && timeout $((seconds + 60)) yosys-abc -c "read_aiger design.aig; strash; bmc3 -F 120 -T $((seconds / 4)) -v") > "$dir/search.log" 2>&1
    if grep -q 'was asserted in frame' "$dir/search.log"; then
      result=fails
    fi

    # Merging can hide the invariants that a shadow proof needs (abort_shadow
    # is proved in seconds as built and stays undecided after merging), so
    # the design as built gets a quarter of the time first.
    if [ "$result" = undecided ]; then
      (cd "$dir" && timeout $((seconds / 4 + 60)) yosys-abc -c "read_aiger design.aig; strash; pdr -T $((seconds / 4)) -v") > "$dir/built.log" 2>&1
      if grep -q 'Property proved' "$dir/built.log"; then
        result=holds
      elif grep -q 'was asserted in frame' "$dir/built.log"; then
        result=fails
      fi
      cp "$dir/built.log" "$dir/proof.log"
    fi

    # Merging by induction may already prove the output constant 0, and
    # reachability then has nothing left to prove and calls it undecided.
    # The merged design is kept, and an empty one with output 0 holds.
    if [ "$result" = undecided ]; then
      rm -f "$dir/merged.aig"
      (cd "$dir" && timeout $((seconds + 60)) yosys-abc -c "read_aiger design.aig; strash; scorr; dc2; write_aiger merged.aig; pdr -T $seconds -v") > "$dir/proof.log" 2>&1
      merged=""
      [ -s "$dir/merged.aig" ] && merged=$(head -n 2 "$dir/merged.aig" | tr '\n' ' ')
      if grep -q 'Property proved' "$dir/proof.log"; then
        result=holds
      elif [[ $merged =~ ^aig\ [0-9]+\ [0-9]+\ 0\ 1\ 0\ 0\ $ ]]; then
        echo "Output constant 0 after merging" >> "$dir/proof.log"
        result=holds
      elif grep -q 'was asserted in frame' "$dir/proof.log"; then
        result=fails
      fi
    fi

    # The shadow wrapper proves equality; a failure there only shows that the
    # mutant leaves the RTL's registers, not that an output differs.
    if [ "$mode" = shadow ]; then
      case "$result" in
        holds) result=equal ;;
        fails) result=diverges ;;
      esac
    fi
  fi

  if [ "$result" = "$expected" ]; then
    echo "PASS  $name: $result at $scope, as expected"
  else
    echo "FAIL  $name: $result at $scope, expected $expected, see $dir/proof.log"
    failed=$((failed + 1))
  fi
done

echo "$failed of ${#names[@]} proofs failed"
[ "$failed" -eq 0 ]
