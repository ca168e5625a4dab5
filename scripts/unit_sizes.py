#!/usr/bin/env python3
# ==============================================================================
# unit_sizes.py
# Cell counts per RTL unit, synthesized and placed
# ==============================================================================
"""Count the cells of each top-level unit (u_*) in the synthesized netlist and
the placed instances of each unit in the final layout.

Both netlists are flat. A cell whose name carries no unit, as most logic cells
do, goes to the unit that its fan-out reaches, each sink of a cell weighing
equally, or to the unit of its fan-in where the fan-out reaches none. Cells
that the layout flow added go to categories of their own by name.

Exits 1 when a file is missing, a statement or a Liberty file cannot be read,
a cell has no Liberty view, or the categories do not add up to the total.
"""

import argparse
import gzip
import re
import sys
import time
from collections import Counter, defaultdict

# ------------------------------------------------------------------------------
# Flow-added cells
# ------------------------------------------------------------------------------
# Remapped logic cells stand in for synthesized ones, so they are attributed to
# units like the synthesized cells.
FLOW_CATEGORIES = [
    ("hold buffers and delay cells", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf_|clock_|scan_clk_chain_|scan_delay_|ctl_out_delay_)"),
    ("scan enable tree", r"^scan_en_tree_"),
    ("port and scan port buffers", r"^(input\d+|output\d+|scan_in_buffer_|scan_out_buffer_)$"),
    ("repair buffers", r"^(rebuffer|load_slew)\d+$"),
    ("lockup latches", r"^scan_lockup_"),
    ("tie cells", r"^ocelot_sre_\d+$"),
    ("taps and end caps", r"^(TAP_|PHY_EDGE_)"),
    ("filler and decap", r"^FILLER_"),
]
DELAY_CELL = re.compile(r"^HB\d")
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------
def read_directions(paths):
    outputs = defaultdict(set)
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                cell = pin = None
                for line in handle:
                    found = cell_pattern.match(line)
                    if found:
                        cell, pin = found.group(1), None
                        continue
                    found = pin_pattern.match(line)
                    if found:
                        pin = found.group(2)
                        continue
                    found = direction_pattern.match(line)
                    if found and cell and pin and found.group(1) == "output":
                        outputs[cell].add(pin)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
    if not outputs:
        raise Failure("the Liberty files name no output pin")
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)\s*(?:,|$)", re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|assign|endmodule)\b")


def read_netlist(path, outputs):
    """Instances with their cell, and the drivers and sinks of each net."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    cells = {}
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    aliases = []
    for statement in text.split(";"):
        if not statement.strip():
            continue
        found = DECLARATION.match(statement)
        if found:
            if found.group(1) == "assign":
                aliases.append(NET.findall(CONSTANT.sub("", statement.split("assign", 1)[1])))
            if found.group(1) == "endmodule":
                rest = statement.strip()[len("endmodule"):]
                if rest.strip() and not DECLARATION.match(rest):
                    raise Failure(f"{path}: cannot read '{rest.strip()[:80]}'")
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise Failure(f"{path}: cannot read '{statement.strip()[:80]}'")
        cell, name, body = found.groups()
        name = name.lstrip("\\")
        if cell not in outputs:
            raise Failure(f"{path}: no Liberty view of {cell} ({name})")
        cells[name] = cell
        for pin, expression in PIN.findall(body):
            for net in NET.findall(CONSTANT.sub("", expression)):
                net = re.sub(r"\s+", "", net.lstrip("\\"))
                (drivers if pin in outputs[cell] else sinks)[net].append(name)
    if not cells:
        raise Failure(f"{path} holds no cell")

    # An assign joins two nets, so its right side drives the left side's sinks
    for names in aliases:
        if len(names) == 2:
            left, right = (re.sub(r"\s+", "", net.lstrip("\\")) for net in names)
            sinks[right].extend(sinks.get(left, []))
            drivers[left].extend(drivers.get(right, []))
    return cells, drivers, sinks


def unit_of_name(name):
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


def attribute(cells, drivers, sinks, anonymous):
    """Unit of each anonymous cell from its fan-out, else from its fan-in."""
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            for sink in sinks.get(net, []):
                if sink != source:
                    fanout[source].add(sink)
                    fanin[sink].add(source)

    def spread(edges):
        shares = {}
        for start in anonymous:
            if start in shares:
                continue
            # Depth-first, children first; a cell met again on the way is skipped
            stack = [(start, iter(edges[start]))]
            shares[start] = None
            while stack:
                cell, children = stack[-1]
                child = next(children, None)
                if child is not None:
                    if child in anonymous and child not in shares:
                        shares[child] = None
                        stack.append((child, iter(edges[child])))
                    continue
                stack.pop()
                total = Counter()
                for neighbour in edges[cell]:
                    unit = unit_of_name(neighbour)
                    if unit:
                        total[unit] += 1.0
                    elif neighbour in anonymous and shares.get(neighbour):
                        for key, value in shares[neighbour].items():
                            total[key] += value
                weight = sum(total.values())
                shares[cell] = {key: value / weight for key, value in total.items()} if weight else {}
        return shares

    forward = spread(fanout)
    backward = spread(fanin)
    units = {}
    for cell in anonymous:
        share = forward.get(cell) or backward.get(cell)
        units[cell] = max(sorted(share), key=share.get) if share else "(top level)"
    return units


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_components(path):
    components = {}
    placed = 0
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    expected = int(line.split()[1])
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    components[fields[1].replace("\\", "")] = fields[2]
                    if "PLACED" in fields or "FIXED" in fields:
                        placed += 1
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not inside or len(components) != expected:
        raise Failure(f"{path}: {len(components)} components read, the DEF declares "
                      f"{expected if inside else 'none'}")
    return components, placed


def category_of(name, cell):
    if DELAY_CELL.match(cell):
        return FLOW_CATEGORIES[0][0]
    for category, pattern in FLOW_CATEGORIES:
        if re.match(pattern, name):
            return category
    return None


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final layout (DEF)")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell")
    arguments = parser.parse_args()
    start = time.time()

    outputs = read_directions(arguments.liberty)

    cells, drivers, sinks = read_netlist(arguments.synthesized, outputs)
    anonymous = {name for name in cells if not unit_of_name(name)}
    units = attribute(cells, drivers, sinks, anonymous)
    synthesized = Counter(unit_of_name(name) or units[name] for name in cells)
    named = Counter(unit_of_name(name) for name in cells if unit_of_name(name))

    routed_cells, drivers, sinks = read_netlist(arguments.routed, outputs)
    components, placed = read_components(arguments.layout)
    logic = {name for name in routed_cells
             if not unit_of_name(name) and category_of(name, routed_cells[name]) is None}
    routed_units = attribute(routed_cells, drivers, sinks, logic)

    layout = Counter()
    unknown = []
    for name, cell in components.items():
        category = category_of(name, cell)
        if category:
            layout[category] += 1
        elif unit_of_name(name):
            layout[unit_of_name(name)] += 1
        elif name in routed_units:
            layout[routed_units[name]] += 1
        else:
            unknown.append(name)
    if unknown:
        raise Failure(f"{len(unknown)} components are in no unit or category, "
                      f"such as {', '.join(unknown[:5])}")
    if sum(layout.values()) != len(components) or sum(synthesized.values()) != len(cells):
        raise Failure("the units and categories do not add up to the totals")

    unit_names = sorted(set(synthesized) | {key for key in layout if key.startswith(("u_", "("))})
    print("Cells per unit, synthesized and placed")
    print()
    print(f"{'Unit':<30} {'Synthesized':>11} {'of which named':>14} {'Placed':>8}")
    for unit in unit_names:
        print(f"{unit:<30} {synthesized[unit]:>11} {named[unit]:>14} {layout[unit]:>8}")
    print(f"{'Units':<30} {sum(synthesized.values()):>11} {sum(named.values()):>14} "
          f"{sum(layout[unit] for unit in unit_names):>8}")
    print()
    for category, _ in FLOW_CATEGORIES:
        print(f"{category:<30} {'':>11} {'':>14} {layout[category]:>8}")
    print(f"{'Layout':<30} {'':>11} {'':>14} {len(components):>8}")
    print()
    print(f"Synthesized cells named by their unit: {sum(named.values())} of {len(cells)}; "
          f"the others are attributed through their fan-out or fan-in.")
    print(f"Placed components: {placed} of {len(components)}.")
    print(f"Run time {time.time() - start:.0f} s")
    if placed != len(components):
        raise Failure(f"{len(components) - placed} components are not placed")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL  {failure}")
        sys.exit(1)
    print("PASS  unit sizes")
