#!/usr/bin/env python3
# ==============================================================================
# liberty_arcs.py
# Edits a written timing view: derates and forwarded clocks
# ==============================================================================
"""Every hand-off timing view is edited by this script after the layout tool
has written it, and the edited view names the script in a comment.

The written model derates its setup and hold arcs but leaves its delay arcs
(clock to output and combinational) underated. Each delay arc stands in two
timing groups, the early one marked by an sdf_cond. The early group is scaled
by the constraints' early derate and the late group by their late derate.
The timer derates every cell and net delay by the same factor, so the scaled
arc equals the derated path. Transition tables are left alone, because the
timer derates no slew.

The arcs of forwarded clocks come from the table that final_views.tcl timed
on the routed layout with the derates on, and are added as they stand.
"""

import argparse
import re
import sys

DELAY_TYPES = {
    "rising_edge", "falling_edge", "combinational", "combinational_rise",
    "combinational_fall", "preset", "clear", "three_state_enable",
    "three_state_disable",
}
OTHER_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
    "min_pulse_width", "minimum_period", "min_clock_tree_path",
    "max_clock_tree_path", "skew_rising", "skew_falling", "nochange_high_high",
    "nochange_high_low", "nochange_low_high", "nochange_low_low",
    "non_seq_setup_rising", "non_seq_setup_falling", "non_seq_hold_rising",
    "non_seq_hold_falling",
}
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
EDIT_NOTE = "Edited by liberty_arcs.py"


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty groups
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, name, args, start, body, parent):
        self.name = name
        self.args = args
        self.start = start
        self.body = body
        self.end = None
        self.parent = parent
        self.children = []

    def attribute(self, text, key):
        """Simple attribute of this group's own body, outside its children."""
        pieces = []
        position = self.body
        for child in self.children:
            pieces.append(text[position:child.start])
            position = child.end + 1
        pieces.append(text[position:self.end])
        own = "".join(pieces)
        match = re.search(r"^\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % re.escape(key), own, re.M)
        return match.group(1).strip() if match else None


def parse_groups(text):
    root = Group("root", "", 0, 0, None)
    current = root
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")
    token = re.compile(r'"|/\*|\{|\}')
    position = 0
    last_stop = 0
    while True:
        match = token.search(text, position)
        if not match:
            break
        found = match.group(0)
        if found == '"':
            close = text.find('"', match.end())
            if close < 0:
                raise Failure("unterminated string at offset %d" % match.start())
            position = close + 1
        elif found == "/*":
            close = text.find("*/", match.end())
            if close < 0:
                raise Failure("unterminated comment at offset %d" % match.start())
            position = close + 2
            last_stop = position
        elif found == "{":
            lead = text[last_stop:match.start()]
            named = header.search(lead)
            if not named:
                raise Failure("group without a name at offset %d" % match.start())
            group = Group(named.group(1), named.group(2).strip().strip('"'),
                          last_stop + named.start(), match.end(), current)
            current.children.append(group)
            current = group
            position = match.end()
            last_stop = position
        else:
            if current is root:
                raise Failure("unbalanced brace at offset %d" % match.start())
            current.end = match.start()
            current = current.parent
            position = match.end()
            last_stop = position
    if current is not root:
        raise Failure("group %s(%s) is not closed" % (current.name, current.args))
    return root


def walk(group):
    for child in group.children:
        yield child
        yield from walk(child)


# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
def read_derates(path):
    """Global early and late derates of the constraints. Derates on objects
    other than the SRAM cells, or on one kind of delay only, have no place in
    a port arc and stop the edit."""
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    derates = {}
    for line in text.split("\n"):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        if "get_lib_cells" in line:
            if not re.search(r"fakeram", line):
                raise Failure("derate on other cells than the SRAMs: %s" % line.strip())
            continue
        options = [word for word in words[1:-1]]
        if options not in (["-early"], ["-late"]):
            raise Failure("derate of a form the edit cannot apply: %s" % line.strip())
        derates[options[0][1:]] = float(words[-1])
    for side in ("early", "late"):
        if side not in derates:
            raise Failure("no global %s derate in %s" % (side, path))
    return derates


def format_value(value):
    text = "%.2f" % value
    text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def scale_values(block, factor):
    def scale_row(match):
        numbers = match.group(1).split(",")
        return '"%s"' % ",".join(format_value(float(number) * factor) for number in numbers)

    def scale_table(match):
        return match.group(1) + re.sub(r'"([^"]*)"', scale_row, match.group(2)) + match.group(3)

    changed, count = re.subn(r"(\bvalues\s*\()(.*?)(\)\s*;)", scale_table, block, flags=re.S)
    if count != 1:
        raise Failure("a delay table with %d value lists" % count)
    return changed


# ------------------------------------------------------------------------------
# Forwarded clock arcs
# ------------------------------------------------------------------------------
def read_arcs(path):
    arcs = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise Failure("%s:%d: %d fields, not 8" % (path, number, len(fields)))
            pin, related, kind, side, table, slew, load, value = fields
            if kind not in DELAY_TYPES or side not in ("early", "late") or table not in (
                    "cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                raise Failure("%s:%d: unknown arc %s %s %s" % (path, number, kind, side, table))
            try:
                point = (float(slew), float(load))
                figure = float(value)
            except ValueError:
                raise Failure("%s:%d: unreadable figure" % (path, number))
            arcs.setdefault((pin, related, kind), {}).setdefault((side, table), {})[point] = figure
    return arcs


def arc_text(name, related, kind, tables, template, slews, loads):
    lines = []
    for side in ("early", "late"):
        lines.append("      timing() {")
        lines.append('        related_pin : "%s";' % related)
        lines.append("        timing_type : %s;" % kind)
        if side == "early":
            lines.append("        sdf_cond : \"1'b1\";")
        for table in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
            figures = tables.get((side, table))
            if figures is None:
                raise Failure("%s from %s: no %s %s table" % (name, related, side, table))
            rows = []
            for slew in slews:
                row = []
                for load in loads:
                    if (slew, load) not in figures:
                        raise Failure("%s from %s: no %s %s figure at %g ps, %g fF"
                                      % (name, related, side, table, slew, load))
                    row.append(format_value(figures[(slew, load)]))
                rows.append('"%s"' % ",".join(row))
            lines.append("        %s(%s) {" % (table, template))
            lines.append(" values(%s);" % ",\\\n ".join(rows))
            lines.append("        }")
        lines.append("      }")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
def edit(text, derates, arcs):
    if EDIT_NOTE in text:
        raise Failure("the view was edited already")
    if EARLY_NOTE not in text:
        raise Failure("the view does not say which timing groups are early")
    root = parse_groups(text)
    libraries = [group for group in root.children if group.name == "library"]
    if len(libraries) != 1:
        raise Failure("%d library groups, not one" % len(libraries))
    library = libraries[0]
    edits = []

    # Delay arcs, in early and late pairs
    scaled = 0
    pins = {}
    for group in walk(library):
        if group.name == "pin":
            pins[group.args] = group
        if group.name != "timing":
            continue
        kind = group.attribute(text, "timing_type") or "combinational"
        if kind in OTHER_TYPES:
            continue
        if kind not in DELAY_TYPES:
            raise Failure("timing type %s of pin %s is unknown" % (kind, group.parent.args))
        scaled += 1
        if derates is None:
            continue
        side = "early" if group.attribute(text, "sdf_cond") is not None else "late"
        for table in group.children:
            if table.name in ("cell_rise", "cell_fall"):
                edits.append((table.body, table.end,
                              scale_values(text[table.body:table.end], derates[side])))

    pairs = {}
    for group in walk(library):
        if group.name != "timing":
            continue
        kind = group.attribute(text, "timing_type") or "combinational"
        if kind not in DELAY_TYPES:
            continue
        key = (group.parent.args, group.attribute(text, "related_pin"), kind,
               group.attribute(text, "timing_sense"), group.attribute(text, "when"))
        side = "early" if group.attribute(text, "sdf_cond") is not None else "late"
        pairs.setdefault(key, []).append(side)
    for key, sides in pairs.items():
        if sorted(sides) != ["early", "late"]:
            raise Failure("pin %s from %s has %s timing groups, not one early and one late"
                          % (key[0], key[1], " and ".join(sides)))

    # Forwarded clock arcs, each on a table of its own
    templates = [group for group in library.children if group.name == "lu_table_template"]
    if not templates:
        raise Failure("no lu_table_template in the view")
    template_text = []
    added = []
    for number, ((name, related, kind), tables) in enumerate(sorted(arcs.items()), 1):
        pin = pins.get(name)
        if pin is None:
            raise Failure("the view has no pin %s" % name)
        if pin.attribute(text, "direction") != "output":
            raise Failure("pin %s is no output" % name)
        if related not in pins:
            raise Failure("the view has no pin %s" % related)
        if any(key[:2] == (name, related) for key in pairs):
            raise Failure("pin %s has an arc from %s already" % (name, related))
        points = set()
        for figures in tables.values():
            points |= set(figures)
        slews = sorted({slew for slew, _ in points})
        loads = sorted({load for _, load in points})
        template = "forwarded_%d" % number
        template_text.append(
            "  lu_table_template(%s) {\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            '    index_1("%s");\n'
            '    index_2("%s");\n'
            "  }\n" % (template, ",".join(format_value(slew) for slew in slews),
                       ",".join("%g" % load for load in loads)))
        line_start = text.rfind("\n", 0, pin.end) + 1
        edits.append((line_start, line_start, arc_text(name, related, kind, tables, template, slews, loads)))
        added.append("%s from %s" % (name, related))
    if template_text:
        last = templates[-1]
        stop = last.end + 1
        edits.append((stop, stop, "\n" + "".join(template_text).rstrip("\n")))

    # Note in the view
    notes = []
    if derates is not None:
        notes.append("delay arcs derated early %g, late %g" % (derates["early"], derates["late"]))
    if added:
        notes.append("arcs of %s timed on the routed layout" % ", ".join(added))
    note = "  /* %s: %s. */\n" % (EDIT_NOTE, "; ".join(notes) if notes else "no change")
    edits.append((library.body + 1, library.body + 1, note))

    for start, stop, replacement in sorted(edits, key=lambda item: item[0], reverse=True):
        text = text[:start] + replacement + text[stop:]
    return text, scaled, added


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--model", required=True, help="timing view as the layout tool wrote it")
    parser.add_argument("--sdc", required=True, help="constraints the view was written from")
    parser.add_argument("--arcs", required=True, help="forwarded clock arcs timed on the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--leave-out", choices=("derate", "arcs"),
                        help="writes a fault view for the read-back")
    options = parser.parse_args()
    try:
        with open(options.model) as source:
            text = source.read()
        derates = None if options.leave_out == "derate" else read_derates(options.sdc)
        arcs = {} if options.leave_out == "arcs" else read_arcs(options.arcs)
        text, scaled, added = edit(text, derates, arcs)
    except (OSError, Failure) as error:
        print("FAIL  %s" % error)
        return 1
    with open(options.out, "w") as target:
        target.write(text)
    print("PASS  %s: %d delay arcs %s, %s" % (
        options.out, scaled,
        "left underated" if derates is None else
        "derated early %g, late %g" % (derates["early"], derates["late"]),
        "arcs added for " + ", ".join(added) if added else "no arc added"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
