#!/usr/bin/env python3
# ==============================================================================
# port_buffer_faults.py
# Copy of a final DEF with one port buffer fault
# ==============================================================================

import argparse
import re
import sys

MOVE = 30.0


def fail(message):
    sys.exit(f"port_buffer_faults: {message}")


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Survey
# ------------------------------------------------------------------------------
# Units, die, the text of each pin and the connections of every net, each
# net's connection part running up to its first option.
def survey(lines):
    units = die = None
    pins = {}
    pin = None
    nets = {}
    section = None
    net = None
    connecting = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("PINS", "NETS", "COMPONENTS") and section is None:
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                pin = unescape(words[1])
                pins[pin] = ""
            pins[pin] += " " + " ".join(words)
        elif section == "NETS":
            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = {"first": number, "members": [], "head_end": None, "last": None}
                connecting = True
                words = words[2:]
            if connecting:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        connecting = False
                        nets[net]["head_end"] = number
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net]["members"].append((words[index + 1], words[index + 2]))
            if line.rstrip().endswith(";"):
                nets[net]["last"] = number
    return units, die, pins, nets


def port_net(nets, port):
    for name, net in nets.items():
        if ("PIN", port) in [(inst, unescape(pin)) for inst, pin in net["members"]]:
            return name, net
    fail(f"no net holds port {port}")


def single_buffer(net, port, pin_name):
    cells = [member for member in net["members"] if member[0] != "PIN"]
    if len(cells) != 1 or cells[0][1] != pin_name:
        fail(f"port {port} does not reach one buffer pin {pin_name}: {cells[:4]}")
    return cells[0][0]


def component_line(lines, inst):
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            start = number
        elif start is not None and words[:2] == ["-", inst]:
            return number
        elif words[:2] == ["END", "COMPONENTS"]:
            break
    fail(f"component {inst} not found")


def header(lines, section, change):
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == [section] and len(words) == 3:
            lines[number] = f"{section} {int(words[1]) + change} ;\n"
            return
    fail(f"no {section} header")


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# moved: the port's buffer goes 30 um further into the die, away from the
# nearest die edge. bypass: an input's buffer is taken out and the port net
# reaches the buffer's loads straight.
def move_buffer(lines, units, die, pins, nets, port):
    if port not in pins:
        fail(f"no pin {port}")
    name, net = port_net(nets, port)
    inst = single_buffer(net, port, "A" if "+ DIRECTION INPUT" in pins[port] else "Y")
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins[port])
    if not place or not die or len(die) < 4:
        fail(f"no place for port {port} or no die area")
    x, y = int(place.group(1)), int(place.group(2))
    x0, y0, x1, y1 = die[:4]
    edges = {(1, 0): x - x0, (-1, 0): x1 - x, (0, 1): y - y0, (0, -1): y1 - y}
    step_x, step_y = min(edges, key=edges.get)
    shift = round(MOVE * units)

    number = component_line(lines, inst)
    match = re.search(r"\+ (PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", lines[number])
    if not match:
        fail(f"component {inst} has no placement on its line")
    moved = (f"+ PLACED ( {int(match.group(2)) + step_x * shift} "
             f"{int(match.group(3)) + step_y * shift} )")
    lines[number] = lines[number][:match.start()] + moved + lines[number][match.end():]
    print(f"port_buffer_faults: {inst} of {port} moved {MOVE:g} um into the die")


def bypass_buffer(lines, nets, port):
    name, net = port_net(nets, port)
    inst = single_buffer(net, port, "A")
    inner_name = next((other for other, entry in nets.items()
                       if (inst, "Y") in entry["members"]), None)
    if inner_name is None:
        fail(f"buffer {inst} of {port} drives no net")
    inner = nets[inner_name]
    loads = [member for member in inner["members"] if member != (inst, "Y")]
    if not loads:
        fail(f"buffer {inst} of {port} has no loads")
    if len(loads) == 1 and loads[0][1] == "A":
        fail(f"buffer {inst} of {port} drives the lone pin {loads[0][0]}/A, which may be a buffer, so "
             "the bypass might not be seen")

    # The port net's connection lines are written anew and the buffer's
    # output net and the buffer itself are dropped.
    head = lines[net["first"]]
    indent = head[:len(head) - len(head.lstrip())]
    rest = lines[net["head_end"]]
    options = rest[rest.index("+"):] if "+" in rest.split() else rest[rest.rindex(";"):]
    connections = " ".join(f"( {a} {b} )" for a, b in [("PIN", port)] + loads)
    edited = f"{indent}- {head.split()[1]} {connections} {options.lstrip()}"
    if not edited.endswith("\n"):
        edited += "\n"
    drop = set(range(net["first"], net["head_end"] + 1))
    drop |= set(range(inner["first"], inner["last"] + 1))
    drop.add(component_line(lines, inst))
    lines[net["first"]] = edited
    drop.discard(net["first"])
    for number in sorted(drop, reverse=True):
        del lines[number]
    header(lines, "NETS", -1)
    header(lines, "COMPONENTS", -1)
    print(f"port_buffer_faults: {inst} of {port} bypassed, the port net reaches {len(loads)} loads")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("moved", "bypass"), required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        lines = handle.readlines()
    units, die, pins, nets = survey(lines)
    if units is None or not nets:
        fail(f"no UNITS or NETS in {args.def_path}")
    if args.fault == "moved":
        move_buffer(lines, units, die, pins, nets, args.port)
    else:
        bypass_buffer(lines, nets, args.port)
    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
