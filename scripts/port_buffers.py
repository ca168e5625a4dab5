#!/usr/bin/env python3
# ==============================================================================
# port_buffers.py
# One buffer beside each data port of a DEF
# ==============================================================================

import argparse
import re
import sys

CLOCK_PORTS = {
    "clk_core": "clock ports are driven by the clock trees",
    "clk_cfg": "clock ports are driven by the clock trees",
    "clk_noc": "clock ports are driven by the clock trees",
    "scan_clk": "clock ports are driven by the clock trees",
    "clk_ctl_out": "clock ports are driven by the clock trees",
}

# Port buffers are told by the master's name, since the DEF carries no pin
# directions: an input reaches pin A, an output is driven from pin Y.
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
BUFFER_PIN = {"INPUT": "A", "OUTPUT": "Y"}

# Orientations that turn a cell by 90 degrees
TURNED = {"E", "W", "FE", "FW"}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
# PINS and COMPONENTS are read whole. Of NETS only the connections ahead of
# the first option are kept, since the routes make up most of the file.
def read_def(path):
    units = None
    counts = {}
    pins = []
    components = []
    nets = {}
    section = None
    statement = []
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] in ("PINS", "COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            if section in ("PINS", "COMPONENTS"):
                statement.extend(words)
                if words[-1] == ";":
                    (pins if section == "PINS" else components).append(statement)
                    statement = []
                continue

            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = []
                connecting = True
                words = words[2:]
            if connecting:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        connecting = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net].append((unescape(words[index + 1]), unescape(words[index + 2])))

    if units is None:
        raise DefError(f"no UNITS line in {path}")
    for name in ("PINS", "COMPONENTS", "NETS"):
        if name not in counts:
            raise DefError(f"no {name} section in {path}")
    found = {"PINS": len(pins), "COMPONENTS": len(components), "NETS": len(nets)}
    for name, count in counts.items():
        if found[name] != count:
            raise DefError(f"{name} declares {count} items, {found[name]} were read")
    return units, pins, components, nets


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def parse_pin(words):
    text = " ".join(words)
    name = unescape(words[1])
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pin = {
        "name": name,
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "centre": None,
    }
    if place:
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        dx, dy = 0, 0
        if shape:
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            dx, dy = transform((x0 + x1) / 2, (y0 + y1) / 2, orient)
        pin["centre"] = (x + dx, y + dy)
    return pin


def parse_component(words):
    text = " ".join(words)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return unescape(words[1]), {
        "master": words[2],
        "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
    }


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]) * units, float(words[3]) * units)
    return sizes


# ------------------------------------------------------------------------------
# Check of one port
# ------------------------------------------------------------------------------
# Returns the buffer, its master and its distance, or raises with the reason.
def check_port(pin, net_of_pin, nets, cells, sizes, units, limit):
    port = pin["name"]
    if pin["direction"] not in BUFFER_PIN:
        raise DefError(f"direction {pin['direction']} is not INPUT or OUTPUT")
    if pin["centre"] is None:
        raise DefError("pin has no placement")
    if port not in net_of_pin:
        raise DefError("pin is on no net")
    net = net_of_pin[port]
    others = [name for inst, name in nets[net] if inst == "PIN" and name != port]
    if others:
        raise DefError(f"net {net} also reaches port {others[0]}")
    members = [member for member in nets[net] if member[0] != "PIN"]
    if len(members) != 1:
        listed = " ".join(f"{inst}/{name}" for inst, name in members[:4])
        raise DefError(f"net {net} reaches {len(members)} cell pins, not one buffer: {listed}")
    inst, inst_pin = members[0]
    if inst not in cells:
        raise DefError(f"{inst} is not among the components")
    master = cells[inst]["master"]
    if not BUFFER_MASTER.match(master) or inst_pin != BUFFER_PIN[pin["direction"]]:
        side = "input" if pin["direction"] == "INPUT" else "output"
        raise DefError(f"{inst}/{inst_pin} ({master}) is no buffer {side}")
    if cells[inst]["place"] is None:
        raise DefError(f"{inst} is not placed")
    if master not in sizes:
        raise DefError(f"no size for {master} in the LEF files")
    x, y, orient = cells[inst]["place"]
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    pin_x, pin_y = pin["centre"]
    distance = (abs(x + width / 2 - pin_x) + abs(y + height / 2 - pin_y)) / units
    if distance > limit:
        raise DefError(f"{inst} ({master}) stands {distance:.1f} um from its pin, limit {limit:g}")
    return inst, master, distance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file with the cells' sizes, repeatable")
    parser.add_argument("--limit", type=float, default=10.0,
                        help="largest distance in um from a pin centre to its buffer's centre")
    args = parser.parse_args()

    try:
        units, pin_statements, component_statements, nets = read_def(args.def_path)
        sizes = read_sizes(args.lef, units)
        cells = dict(parse_component(words) for words in component_statements)
        pins = [parse_pin(words) for words in pin_statements]
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"FAIL  port_buffers: {error}")
        sys.exit(1)
    if not sizes:
        print("FAIL  port_buffers: no cell sizes, give the cell LEF files with --lef")
        sys.exit(1)

    net_of_pin = {}
    for net, members in nets.items():
        for inst, name in members:
            if inst == "PIN":
                net_of_pin[name] = net

    missing = []
    names = {pin["name"] for pin in pins}
    for port, reason in sorted(CLOCK_PORTS.items()):
        if port in names:
            print(f"EXEMPT port_buffer {port}: {reason}")
        else:
            missing.append(port)
            print(f"FAIL  port_buffer {port}: clock port missing from the DEF")

    # Distances run from the pin's centre to the buffer's cell centre,
    # Manhattan.
    failures = []
    passes = []
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        port = pin["name"]
        if port in CLOCK_PORTS or pin["use"] in ("POWER", "GROUND"):
            continue
        try:
            inst, master, distance = check_port(pin, net_of_pin, nets, cells, sizes, units, args.limit)
        except DefError as error:
            failures.append(port)
            print(f"FAIL  port_buffer {port}: {error}")
            continue
        passes.append((distance, port))
        print(f"PASS  port_buffer {port} {pin['direction'].lower()} {inst} ({master}) {distance:.1f} um")

    checked = len(passes) + len(failures)
    if not checked:
        print("FAIL  port_buffers: no data ports in the DEF")
        sys.exit(1)
    worst = f", worst passing {max(passes)[0]:.1f} um at {max(passes)[1]}" if passes else ""
    if failures or missing:
        print(f"FAIL  port_buffers: {len(failures)} of {checked} data ports without one buffer within "
              f"{args.limit:g} um of the pin (pin centre to cell centre, Manhattan){worst}; "
              f"{len(missing)} clock ports missing")
        sys.exit(1)
    print(f"PASS  port_buffers: {checked} data ports, each with one buffer within {args.limit:g} um "
          f"of the pin (pin centre to cell centre, Manhattan){worst}; {len(CLOCK_PORTS)} clock ports exempt")


if __name__ == "__main__":
    main()
