#!/bin/bash
# ==============================================================================
# equiv.sh
# Placed netlist against the RTL in eqcheck
# ==============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD

design=ocelot_sre
stage=3_place
threads=4
budget_wall_s=1800

mode=${1:-}
case $mode in
  "")       name=place ;;
  --mutant) name=mutant ;;
  *)        echo "usage: $0 [--mutant]" >&2; exit 2 ;;
esac

fail() {
  echo "equiv: $*" >&2
  exit 1
}

# eqcheck refuses a path through a symbolic link, so every path is resolved.
# EQUIV_SYNTH_DIR may name another run of the same synthesis that kept its
# stages.
build=$(readlink -f build)
results=$build/flow/results/asap7/$design/base
synth_dir=$(readlink -f "${EQUIV_SYNTH_DIR:-build/flow/synth}")
work=$build/equiv/$name
inputs=$work/in

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for file in "$results/$stage.odb" build/flow/synth.sum build/flow/floorplan.sum \
            build/flow/synth/$design.v "$synth_dir/$design.v" "$synth_dir/stages/ladder.txt"; do
  [[ -f $file ]] || fail "missing $file"
done

# The checksum files of the flow tie the layout to its netlist and the netlist
# to its RTL
grep -qxF "$(sha256sum build/flow/synth/$design.v)" build/flow/floorplan.sum ||
  fail "the layout was not made from build/flow/synth/$design.v"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${rtl[@]}"; do
  grep -qxF "$(sha256sum "$file")" build/flow/synth.sum ||
    fail "$file has changed since synthesis"
done

# The stages guide the proof only if they come from the run that was placed
cmp -s "$synth_dir/$design.v" build/flow/synth/$design.v ||
  fail "$synth_dir/$design.v is not the netlist that was placed"

rm -rf "$work"
mkdir -p "$inputs"

# Libraries as synthesis reads them
libraries=()
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*)
  done
done
libraries+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram_256x128.lib
            "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram7_256x32.lib)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
RESULTS_DIR=$results NETLIST_STAGE=$stage NETLIST_FILE=$work/$stage.v \
  laypnr -exit -no_init -threads $threads "$root/flow/write_netlist.tcl" > "$work/netlist.log" 2>&1 ||
  fail "no netlist, see $work/netlist.log"

# scan_out leaves the port list and stays behind as a wire, since the
# reference has no scan chains to drive it
python3 - "$work/$stage.v" "$inputs/net.v" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+ocelot_sre\s*\((.*?)\)\s*;", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration in " + source)
open(target, "w").write(text)
PYTHON

# The mutant turns the output buffer of csr_irq into an inverter of the same
# strength. A change deep in the logic also fails, but as no answer after
# about 14 minutes, where this one ends as a difference within a minute.
if [[ $mode == --mutant ]]; then
  cp "$inputs/net.v" "$work/net_unchanged.v"
  perl -0pi -e 's/^(\s*)BUFx(\d+)_ASAP7_75t_(\w+?)(\s+\S+\s*\(\s*\.A\([^()]*\),\s*\.Y\(csr_irq\)\);)/$1INVx$2_ASAP7_75t_$3$4/m
                 or die "equiv: no buffer drives csr_irq\n"' "$inputs/net.v"
  diff "$work/net_unchanged.v" "$inputs/net.v" | grep '^[<>]' || true
fi

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
ref_libraries=()
for library in "${libraries[@]}"; do
  ref_libraries+=(--lib "$library")
done

gatesyn ref --top $design "${ref_libraries[@]}" \
  --blackbox fakeram_256x128 --blackbox fakeram7_256x32 \
  --remove-port scan_out --threads $threads \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 ||
  fail "no reference, see $work/ref.log"

cp -r "$synth_dir/stages" "$inputs/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
liberty_files=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY_FILES@|${liberty_files%, }|" \
    -e "s|@BUDGET_WALL_S@|$budget_wall_s|" \
    -e "s|@THREADS@|$threads|" \
    tools/equiv.yaml.in > "$work/job.yaml"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# A time-out behind the wall budget, so that a hung run fails too
cd "$work"
status=0
SECONDS=0
timeout $((budget_wall_s + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?

grep -h 'Verdict' eqcheck.out || echo "equiv: no verdict in $work/eqcheck.out"
echo "equiv: $name exit $status after $SECONDS s, folder $work"
exit $status
