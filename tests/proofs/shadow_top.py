#!/usr/bin/env python3
# ==============================================================================
# shadow_top.py
# Wrapper that runs a mutant on the RTL's own registers
# ==============================================================================
#
# shadow_top.py GOLD.il GATE.il > shadow.v
#
# Both designs come from cut_registers.py with --state, the mutant's with
# --keep naming the mutated register. The wrapper holds the RTL's registers
# and feeds their values to both copies, so the mutant runs with every
# register but the kept one equal to the RTL's. Its output 'bad' rises when
# an output, a register's next value or a cut's output differs between them.
# If it never rises, the mutant's registers follow the RTL's in every cycle,
# the kept one aside, and no output of the scope ever differs. A scope may
# add an output 'hint', invariants of the RTL that the proof may lean on:
# the RTL's copy must hold it low, and it is not compared. An output
# 'predicted' of the RTL's copy gives the value that the mutant's kept
# register must hold in every cycle. Where several registers are kept, an
# output 'predicted_N' does the same for 'kept_N', the register named N-th
# in the case list, and a kept register without a prediction may take any
# value. A prediction is an RTL output like any other and is proved, never
# assumed.

import re
import sys

def ports(path):
    found = {}
    for text in open(path).read().split("\n"):
        match = re.match(r"^  wire (?:width (\d+) )?(?:signed )?(input|output) \d+ \\(\S+)$", text)
        if match:
            found[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return found

gold = ports(sys.argv[1])
gate = ports(sys.argv[2])

def ident(name):
    return "\\" + name + " "

lines = ["module shadow_top (", "  input clk,"]
inputs = [n for n, (d, w) in gold.items() if d == "input" and n != "clk" and not n.startswith("state.")]
missing = [n for n, (d, w) in gate.items()
           if not re.fullmatch(r"kept(_\d+)?", n) and (n not in gold or gold[n][0] != d)]
if missing:
    sys.exit(f"shadow_top: ports of the mutant that the RTL lacks: {missing[:5]}")
for n in inputs:
    lines.append(f"  input [{gold[n][1] - 1}:0] {ident(n)},")
lines += ["  output bad", ");", ""]

checks = []
gold_pins = [f"    .clk (clk)"]
gate_pins = [f"    .clk (clk)"]
for n in inputs:
    gold_pins.append(f"    .{ident(n)}({ident(n)})")
    if n in gate:
        gate_pins.append(f"    .{ident(n)}({ident(n)})")

count = 0
for n, (d, w) in gold.items():
    if d != "output":
        continue
    count += 1
    lines.append(f"  wire [{w - 1}:0] gold_{count};")
    gold_pins.append(f"    .{ident(n)}(gold_{count})")
    if n.startswith("state.") and n.endswith(".d"):
        base = n[:-2]
        lines.append(f"  reg [{w - 1}:0] held_{count} = {w}'d0;")
        lines.append(f"  always @(posedge clk) held_{count} <= gold_{count};")
        gold_pins.append(f"    .{ident(base + '.q')}(held_{count})")
        if base + ".q" in gate:
            gate_pins.append(f"    .{ident(base + '.q')}(held_{count})")
    if n == "hint":
        checks.append(f"gold_{count}")
    elif re.fullmatch(r"predicted(_\d+)?", n):
        kept = "kept" + n[len("predicted"):]
        if kept not in gate:
            sys.exit(f"shadow_top: {n} predicts a kept register that the mutant does not show as {kept}")
        if gate[kept][1] != w:
            sys.exit(f"shadow_top: {n} is {w} bits wide, {kept} {gate[kept][1]}")
        lines.append(f"  wire [{w - 1}:0] kept_{count};")
        gate_pins.append(f"    .{ident(kept)}(kept_{count})")
        checks.append(f"(gold_{count} != kept_{count})")
    elif n in gate:
        lines.append(f"  wire [{w - 1}:0] gate_{count};")
        gate_pins.append(f"    .{ident(n)}(gate_{count})")
        checks.append(f"(gold_{count} != gate_{count})")

lines += ["", "  gold u_gold (", ",\n".join(gold_pins), "  );", "",
          "  gate u_gate (", ",\n".join(gate_pins), "  );", "",
          "  assign bad = " + ("\n             | ".join(checks) if checks else "1'b0") + ";", "",
          "endmodule"]
print("\n".join(lines))
