#!/usr/bin/env python3
# ==============================================================================
# cell_kinds.py
# Cell count and area of a layout by kind
# ==============================================================================
"""Sort the standard cells of a final layout into kinds by name and
connectivity, and give count, area and share of cell area for each kind.

Taps, end caps, fill and macros are left out of the cell area, as in the
sign-off command's figure, and printed apart. Exits 1 when
a file is missing, a component or cell has no size, or the kinds do not add up
to the total.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
KINDS = [
    "registers",
    "Q-restoring inverters",
    "clock gates",
    "lockup latches",
    "hold cells",
    "clock trees",
    "scan_en tree",
    "port buffers",
    "repair buffers",
    "tie cells",
    "logic",
]

REGISTER = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+|scan_out_buffer_\d+|port_buffer_.*)$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|buffer)\d+$")
CLOCK_PIN = {"CLK", "clk"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_def_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def read_netlist(path):
    """Driver pin of each net and the load pins on it, from a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    drivers = {}
    loads = defaultdict(list)
    pins_of = defaultdict(dict)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if not net:
                continue
            net = net.lstrip("\\").replace("\\", "")
            pins_of[name][pin] = net
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "H", "L") or pin.startswith("rd_out"):
                drivers[net] = (name, master, pin)
            else:
                loads[net].append((name, master, pin))
    return drivers, loads, pins_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    components = read_def_components(args.def_file)
    drivers, loads, pins_of = read_netlist(args.netlist)

    # A cell is in a clock tree when it drives a clock pin through buffers
    # and inverters alone.
    clock_cells = set()
    queue = [net for net, pins in loads.items()
             if any(pin in CLOCK_PIN and (REGISTER.match(master) or LATCH.match(master)
                                         or master.startswith(("ICG", "fakeram")))
                    for _, master, pin in pins)]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if not driver:
            continue
        name, master, _ = driver
        if master.startswith(("BUF", "INV", "CKINV", "HB")) and not HOLD.match(name):
            clock_cells.add(name)
            input_net = pins_of[name].get("A")
            if input_net:
                queue.append(input_net)

    counts = Counter()
    areas = Counter()
    fill = [0, 0.0]
    macros = [0, 0.0]
    taps = [0, 0.0]
    for name, master in components.items():
        if master not in sizes:
            fail(f"no size for {name} ({master})")
        area = sizes[master]
        base = master.split("_ASAP7")[0]
        if master.startswith("FILLER") or base.startswith(("FILLER", "DECAP")):
            fill[0] += 1
            fill[1] += area
            continue
        if master.startswith("fakeram"):
            macros[0] += 1
            macros[1] += area
            continue
        if REGISTER.match(base):
            kind = "registers"
        elif LATCH.match(base):
            kind = "lockup latches"
        elif base.startswith("ICG"):
            kind = "clock gates"
        elif base.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE")):
            taps[0] += 1
            taps[1] += area
            continue
        elif base.startswith("TIE"):
            kind = "tie cells"
        elif HOLD.match(name) or base.startswith("HB"):
            kind = "hold cells"
        elif name in clock_cells:
            kind = "clock trees"
        elif name.startswith("scan_en_tree_"):
            kind = "scan_en tree"
        elif PORT_BUFFER.match(name):
            kind = "port buffers"
        elif base.startswith("INV") and name in pins_of and \
                drivers.get(pins_of[name].get("A"), ("", "", ""))[2] == "QN":
            kind = "Q-restoring inverters"
        elif REPAIR.match(name):
            kind = "repair buffers"
        else:
            kind = "logic"
        counts[kind] += 1
        areas[kind] += area

    total_cells = sum(counts.values())
    total_area = sum(areas.values())
    if total_cells + fill[0] + macros[0] + taps[0] != len(components):
        fail("the kinds do not add up to the components")

    print(f"{'Kind':<24} {'Cells':>8} {'Area (um2)':>11} {'Share':>7}")
    for kind in KINDS:
        print(f"{kind:<24} {counts[kind]:>8} {areas[kind]:>11.1f} {100 * areas[kind] / total_area:>6.2f}%")
    print(f"{'total':<24} {total_cells:>8} {total_area:>11.1f} {100.0:>6.2f}%")
    print(f"{'taps and end caps (out)':<24} {taps[0]:>8} {taps[1]:>11.1f}")
    print(f"{'fill (left out)':<24} {fill[0]:>8} {fill[1]:>11.1f}")
    print(f"{'macros (left out)':<24} {macros[0]:>8} {macros[1]:>11.1f}")


if __name__ == "__main__":
    main()
