#!/usr/bin/env python3
# ==============================================================================
# port_table.py
# Pin capacitance and port buffer of every port group
# ==============================================================================
"""Write the table of port groups for the integration notes: direction, count,
the pin capacitance that a timing view gives each input, the largest load that
it allows each output, and the port buffer cell that the final netlist has at
each pin.

Ports of a bus form one group. Exits 1 when a file is missing or unreadable, a
view has no pins, or a data port has no capacitance or no buffer.
"""

import argparse
import re
import sys
from collections import defaultdict

CLOCK_PORTS = {"clk_core", "clk_cfg", "clk_noc", "scan_clk", "clk_ctl_out"}


def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def view_pins(path):
    """Direction and capacitance of each pin of a Liberty view, bus bits named."""
    pins = {}
    bus = None
    pin = None
    depth = 0
    for line in read(path).splitlines():
        text = line.strip()
        header = re.match(r"(bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
        if header:
            kind, name = header.groups()
            if kind == "bus":
                bus = (name, depth)
            else:
                pin = (name, depth)
                pins.setdefault(name, {})
                if bus:
                    pins[name]["bus"] = bus[0]
        direction = re.match(r"direction\s*:\s*\"?(\w+)", text)
        capacitance = re.match(r"capacitance\s*:\s*([-\d.eE+]+)", text)
        max_load = re.match(r"max_capacitance\s*:\s*([-\d.eE+]+)", text)
        if pin and direction:
            pins[pin[0]]["direction"] = direction.group(1)
        if pin and capacitance:
            pins[pin[0]]["capacitance"] = float(capacitance.group(1))
        if pin and max_load:
            pins[pin[0]]["max_load"] = float(max_load.group(1))
        if bus and not pin and direction:
            pins.setdefault("__bus__" + bus[0], {})["direction"] = direction.group(1)
        depth += text.count("{") - text.count("}")
        if pin and depth <= pin[1]:
            pin = None
        if bus and depth <= bus[1]:
            bus = None
    return {name: value for name, value in pins.items() if not name.startswith("__bus__")}


def port_buffers(netlist):
    """The cell at each port pin of the flat final netlist."""
    text = read(netlist)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip().lstrip("\\")
            if net:
                cells.setdefault(net, []).append(master.split("_ASAP7")[0])
    # A port on a net of another name is joined by an assign
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        port, net = port.lstrip("\\"), net.lstrip("\\")
        if net in cells:
            cells.setdefault(port, []).extend(cells[net])
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="Liberty view of the block")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--run", required=True, help="run that made the files")
    args = parser.parse_args()

    pins = view_pins(args.view)
    if not pins:
        fail(f"no pins in {args.view}")
    cells = port_buffers(args.netlist)

    groups = defaultdict(lambda: {"count": 0, "caps": [], "loads": [], "cells": set(), "direction": ""})
    for name, pin in pins.items():
        port = name.replace("\\", "")
        group = re.sub(r"\[\d+\]$", "", port)
        entry = groups[group]
        entry["count"] += 1
        entry["direction"] = pin.get("direction", entry["direction"])
        if port in CLOCK_PORTS:
            entry["cells"].add("clock tree")
            if pin.get("direction") == "input" and "capacitance" in pin:
                entry["caps"].append(pin["capacitance"])
            continue
        if pin.get("direction") == "input":
            if "capacitance" not in pin:
                fail(f"{port} has no capacitance in {args.view}")
            entry["caps"].append(pin["capacitance"])
        elif "max_load" in pin:
            entry["loads"].append(pin["max_load"])
        found = cells.get(port) or cells.get(f"{port}")
        if not found:
            fail(f"{port} has no cell in {args.netlist}")
        entry["cells"].update(found)

    def span(values, digits):
        if not values:
            return "n/a"
        low, high = min(values), max(values)
        if abs(high - low) < 0.5 * 10 ** -digits:
            return f"{low:.{digits}f}"
        return f"{low:.{digits}f} to {high:.{digits}f}"

    titles = ("Port", "Dir.", "Count", "Pin cap. (fF)", "Max load (fF)", "Cell at the pin")
    rows = []
    for group in sorted(groups):
        entry = groups[group]
        rows.append((group, entry["direction"], str(entry["count"]), span(entry["caps"], 2),
                     span(entry["loads"], 1), ", ".join(sorted(entry["cells"]))))

    widths = [max(len(row[i]) for row in rows + [titles]) for i in range(len(titles))]
    rule = " ".join("=" * width for width in widths)
    print(f".. Generated by scripts/port_table.py from the views and netlist of {args.run}.")
    print()
    print(rule)
    print(" ".join(title.ljust(width) for title, width in zip(titles, widths)))
    print(rule)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
