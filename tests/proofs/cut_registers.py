#!/usr/bin/env python3
# ==============================================================================
# cut_registers.py
# Registers cut out of a flat design as ports
# ==============================================================================
#
# cut_registers.py IN.il OUT.il [--state] [--keep NAME]...
#
# Reads the RTLIL of one flat module in which every clock gate has been turned
# into ports (CLK, ENA, SE out, GCLK in). Each register on a gated clock
# becomes an input 'cut.Q.q', its value, and an output 'cut.Q.d', its data
# while the gate is open and zero otherwise. The gate enable (ENA or SE)
# becomes an output too. Two copies that agree on these outputs load their
# registers alike, so sharing the inputs between them is exact for as long as
# the outputs agree, and a single copy only gains values.
#
# With --state every other register becomes an input 'state.Q.q' and an
# output 'state.Q.d', its next value, except those that --keep names by
# their place in the hierarchy (u_unit.name). A wrapper then holds these
# registers itself. A single kept register is shown as the output 'kept'.
# Several are shown as 'kept_0', 'kept_1' and so on, numbered in the order of
# their --keep options.

import re
import sys

args = sys.argv[1:]
state = "--state" in args
keep_order = [args[i + 1] for i, a in enumerate(args) if a == "--keep"]
keep = set(keep_order)
source, target = [a for i, a in enumerate(args) if not a.startswith("--")
                  and (i == 0 or args[i - 1] != "--keep")][:2]
lines = open(source).read().split("\n")

modules = [i for i, text in enumerate(lines) if text.startswith("module ")]
if len(modules) != 1:
    sys.exit(f"cut_registers: {source} holds {len(modules)} modules, expected one flat module")

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
port_wire = re.compile(r"^  wire (?:width \d+ )?(?:signed )?(input|output) \d+ (\\\S+)$")
gates = set()
for text in lines:
    match = port_wire.match(text)
    if match and match.group(1) == "input" and match.group(2).endswith(".GCLK"):
        gates.add(match.group(2)[:-len(".GCLK")])
gate_ports = {gate + suffix for gate in gates for suffix in (".GCLK", ".ENA", ".SE", ".CLK")}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
registers = []
kept = []
found = set()
kept_values = {}
index = 0
while index < len(lines):
    text = lines[index]
    if text.startswith("  cell "):
        end = index
        while lines[end] != "  end":
            end += 1
        block = lines[index:end + 1]
        kind = text.split()[1]
        clock = [b for b in block if b.startswith("    connect \\CLK ")]
        clock_net = clock[0][len("    connect \\CLK "):] if clock else None
        gate = clock_net[:-len(".GCLK")] if clock_net and clock_net.endswith(".GCLK") else None
        flop = kind in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
                        "$dffsr", "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$ff")
        if flop and (gate in gates or state):
            value = next(b[len("    connect \\Q "):] for b in block if b.startswith("    connect \\Q "))
            if text.split()[2].startswith("$driver$") and text.split()[2][len("$driver$"):] in keep:
                found.add(text.split()[2][len("$driver$"):])
                kept_values[text.split()[2][len("$driver$"):]] = (
                    next(b.split()[-1] for b in block if b.startswith("    parameter \\WIDTH ")), value)
            else:
                if kind != "$dff":
                    sys.exit(f"cut_registers: {kind} driving {value} is not handled")
                width = next(b.split()[-1] for b in block if b.startswith("    parameter \\WIDTH "))
                data = next(b[len("    connect \\D "):] for b in block if b.startswith("    connect \\D "))
                registers.append((gate if gate in gates else None, int(width), data, value))
                # Drop the attribute lines that belonged to the cell
                while kept and kept[-1].startswith("  attribute "):
                    kept.pop()
                index = end + 1
                continue
    kept.append(text)
    index += 1

if keep - found:
    sys.exit(f"cut_registers: no register named {' '.join(sorted(keep - found))}")

# ------------------------------------------------------------------------------
# New ports and cells
# ------------------------------------------------------------------------------
def port_name(prefix, value):
    name = re.sub(r"[^A-Za-z0-9_.\[\]:]", "_", value.strip("\\{} ").replace(" ", "_"))
    return "\\" + prefix + "." + name

added = []
cells = []
names = set()
# Kept registers shown as outputs
if len(keep_order) != len(keep):
    sys.exit("cut_registers: a register is kept twice")
for number, name in enumerate(keep_order):
    port = "\\kept" if len(keep_order) == 1 else f"\\kept_{number}"
    added.append(f"  wire width {kept_values[name][0]} output 0 {port}")
    cells.append(f"  connect {port} {kept_values[name][1]}")
for count, gate in enumerate(sorted(gates)):
    added.append(f"  wire output 0 {gate}.gate_open")
    cells += [f"  cell $or $cut_registers$or{count}",
              "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
              "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
              f"    connect \\A {gate}.ENA", f"    connect \\B {gate}.SE",
              f"    connect \\Y {gate}.gate_open", "  end"]
for count, (gate, width, data, value) in enumerate(registers):
    name = port_name("cut" if gate else "state", value)
    while name in names:
        name += "_"
    names.add(name)
    added.append(f"  wire width {width} input 0 {name}.q")
    added.append(f"  wire width {width} output 0 {name}.d")
    if gate:
        cells += [f"  cell $mux $cut_registers$mux{count}", f"    parameter \\WIDTH {width}",
                  f"    connect \\A {width}'{'0' * width}", f"    connect \\B {data}",
                  f"    connect \\S {gate}.gate_open", f"    connect \\Y {name}.d", "  end"]
    else:
        cells.append(f"  connect {name}.d {data}")
    cells.append(f"  connect {value} {name}.q")

# ------------------------------------------------------------------------------
# Ports renumbered, gate pins made plain wires
# ------------------------------------------------------------------------------
out = []
end_of_module = max(i for i, text in enumerate(kept) if text == "end")
for i, text in enumerate(kept):
    if i == end_of_module:
        out += cells
    match = port_wire.match(text)
    if match and match.group(2) in gate_ports:
        text = re.sub(r" (input|output) \d+ ", " ", text)
    out.append(text)
    if text.startswith("module "):
        out += added

number = 0
for i, text in enumerate(out):
    match = re.match(r"^(  wire (?:width \d+ )?(?:signed )?)(input|output) \d+ (\\\S+)$", text)
    if match:
        number += 1
        out[i] = f"{match.group(1)}{match.group(2)} {number} {match.group(3)}"

open(target, "w").write("\n".join(out))
print(f"cut_registers: {len(gates)} clock gates, {len(registers)} registers cut"
      + (f", {' '.join(sorted(keep))} kept" if keep else ""))
