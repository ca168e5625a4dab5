#!/usr/bin/env python3
# ==============================================================================
# port_buffers.py
# Distance from each signal pin to its first cell
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
# Only PINS, COMPONENTS and the connection part of NETS are read. A statement
# runs to its semicolon and may span lines.


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    sections = {"PINS": [], "COMPONENTS": [], "NETS": []}
    units = None
    section = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS":
                units = int(line.split()[3])
            elif word in sections and section is None:
                section = word
            elif word == "END" and line.split()[1] == section:
                section = None
            elif section == "NETS" and line.lstrip().startswith("NEW"):
                if line.rstrip().endswith(";"):
                    sections[section].append(";")
            elif section:
                sections[section].append(line)
    if units is None:
        sys.exit(f"FAIL  no UNITS line in {path}")
    for name, body in sections.items():
        if not body:
            sys.exit(f"FAIL  no {name} section in {path}")
    return units, sections


def unescape(name):
    return name.replace("\\", "")


def parse_pins(body):
    pins = {}
    for statement in statements(body):
        fields = statement.split()
        if fields[0] != "-" or "SPECIAL" in fields:
            continue
        name = unescape(fields[1])
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not (direction and place):
            sys.exit(f"FAIL  pin {name} has no direction or place: {statement[:120]}")
        pins[name] = {
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)),
            "y": int(place.group(2)),
        }
    return pins


def parse_components(body):
    cells = {}
    for statement in statements(body):
        fields = statement.split()
        if fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            continue
        cells[unescape(fields[1])] = (fields[2], int(place.group(1)), int(place.group(2)))
    return cells


def parse_nets(body):
    nets = {}
    for statement in statements(body):
        fields = statement.split()
        if fields[0] != "-":
            continue
        head = statement.split(" + ", 1)[0]
        nets[unescape(fields[1])] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)
        ]
    return nets


# ------------------------------------------------------------------------------
# First cell of each port
# ------------------------------------------------------------------------------
# An input's first cells are the loads of its net, an output's the driver.
# Buffers and inverters count as port buffers. Cell outputs and the tie
# outputs H and L are told by name, since the DEF carries no pin directions.
DRIVER_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def is_buffer(master):
    return master.startswith(("BUF", "HB", "INV"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=10.0,
                        help="largest distance in um from a pin to its port buffer")
    parser.add_argument("--ports", default="*",
                        help="comma-separated port name prefixes that the limit applies to")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    units, sections = read_def(args.def_path)
    pins = parse_pins(sections["PINS"])
    cells = parse_components(sections["COMPONENTS"])
    nets = parse_nets(sections["NETS"])
    prefixes = [p for p in args.ports.split(",") if p and p != "*"]

    net_of_pin = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                net_of_pin[pin] = net

    rows = []
    failures = 0
    for port in sorted(pins):
        info = pins[port]
        if info["use"] != "SIGNAL" or port not in net_of_pin:
            continue
        members = [m for m in nets[net_of_pin[port]] if m[0] != "PIN"]
        if info["direction"] == "INPUT":
            first = [m for m in members if m[1] not in DRIVER_PINS]
        else:
            first = [m for m in members if m[1] in DRIVER_PINS]
        if not first:
            rows.append((port, info["direction"], "-", "-", "-", "no cell"))
            continue
        distances = []
        for inst, pin in first:
            if inst not in cells:
                sys.exit(f"FAIL  {port}: cell {inst} is not placed")
            master, x, y = cells[inst]
            distance = (abs(x - info["x"]) + abs(y - info["y"])) / units
            distances.append((distance, inst, master))
        distance, inst, master = max(distances)
        judged = is_buffer(master) and len(first) == 1 and (
            not prefixes or any(port.startswith(p) for p in prefixes))
        verdict = ""
        if judged:
            verdict = "ok" if distance <= args.limit else "FAIL"
            failures += verdict == "FAIL"
        rows.append((port, info["direction"], inst, master, f"{distance:.1f}", verdict))

    if not rows:
        sys.exit("FAIL  no signal pins on nets")
    if not args.quiet:
        print(f"{'Port':24} {'Dir':6} {'First cell':28} {'Master':22} {'um':>7}  Judged")
        for row in rows:
            print(f"{row[0]:24} {row[1]:6} {row[2]:28} {row[3]:22} {row[4]:>7}  {row[5]}")
    buffered = sum(1 for row in rows if row[5] in ("ok", "FAIL"))
    if failures:
        for row in rows:
            if row[5] == "FAIL":
                print(f"FAIL  port_buffer {row[0]}: {row[2]} ({row[3]}) stands {row[4]} um from its pin, limit {args.limit:g}")
        sys.exit(1)
    if not buffered:
        sys.exit("FAIL  port_buffer: no port with a single buffer was found")
    print(f"PASS  port_buffer {buffered} port buffers within {args.limit:g} um of their pins")


if __name__ == "__main__":
    main()
