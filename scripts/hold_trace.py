#!/usr/bin/env python3
# ==============================================================================
# hold_trace.py
# Hold cell endpoints and hold budgets by class and release
# ==============================================================================

import argparse
import statistics
import sys

CLASSES = ["frame", "inputs", "outputs", "sram", "sync", "crossing", "scan", "register"]
TRACE_FIELDS = [
    "cell", "name", "master", "mode", "slack", "endpoint", "pin", "capture_master",
    "launch", "launch_master", "launch_vt", "capture", "launch_clock", "clock_to_q",
    "data", "hold_time", "offset", "need", "hold_delay", "hold_count", "logic_count",
    "logic_fast",
]
NUMBERS = ["slack", "capture", "launch_clock", "clock_to_q", "data", "hold_time",
           "offset", "need", "hold_delay"]
COUNTS = ["hold_count", "logic_count", "logic_fast"]

# The flow's HOLD_SLACK_MARGIN
REPAIR_MARGIN = 10.0


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            lines = [line.rstrip("\n") for line in source if line.strip()]
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    if not lines:
        raise Failure("%s is empty" % path)
    return lines


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Failure("%s: cannot read the line '%s'" % (path, line))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def read_classes(path):
    """Class of every hold cell, from a table of hold_classes.tcl."""
    lines = read_lines(path)
    total = lines[0].split("\t")
    if total[0] != "total" or len(total) != 6 or not total[1].isdigit():
        raise Failure("%s: the first line is no total" % path)
    classes = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "buffer":
            if len(fields) != 4 or fields[2] not in CLASSES:
                raise Failure("%s: cannot read the line '%s'" % (path, line))
            classes[fields[1]] = fields[2]
        elif fields[0] in CLASSES:
            if len(fields) != 8:
                raise Failure("%s: cannot read the line '%s'" % (path, line))
        else:
            raise Failure("%s: cannot read the line '%s'" % (path, line))
    if not classes:
        raise Failure("%s lists no hold cell" % path)
    if len(classes) != int(total[1]):
        raise Failure("%s lists %d hold cells, its total %s" % (path, len(classes), total[1]))
    return classes


def read_trace(path):
    """Rows of hold_trace.tcl, one a hold cell, in one mode."""
    lines = read_lines(path)
    total = lines[0].split("\t")
    if total[0] != "total" or len(total) != 6 or not (total[1].isdigit() and total[2].isdigit()):
        raise Failure("%s: the first line is no total" % path)
    mode = total[5]
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] != "cell" or len(fields) not in (5, len(TRACE_FIELDS)) or fields[3] != mode:
            raise Failure("%s: cannot read the line '%s'" % (path, line))
        if len(fields) == 5:
            if fields[4] != "none":
                raise Failure("%s: cannot read the line '%s'" % (path, line))
            rows[fields[1]] = None
            continue
        row = dict(zip(TRACE_FIELDS, fields))
        for key in NUMBERS:
            row[key] = number(row[key], path, line)
        for key in COUNTS:
            if not row[key].isdigit():
                raise Failure("%s: cannot read the line '%s'" % (path, line))
            row[key] = int(row[key])
        rows[fields[1]] = row
    traced = sum(1 for row in rows.values() if row)
    if len(rows) != int(total[1]) or traced != int(total[2]):
        raise Failure("%s: %d rows and %d traced, the total says %s and %s"
                      % (path, len(rows), traced, total[1], total[2]))
    if not traced:
        raise Failure("%s traces no hold cell" % path)
    return mode, rows


def read_components(path):
    """Instances of an earlier stage's DEF."""
    cells = set()
    inside = False
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    if len(fields) >= 3:
                        cells.add(fields[1])
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    if not cells:
        raise Failure("%s has no components" % path)
    return cells


# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------
def release_figures(classes, traces, earlier):
    """Per class: the worst path of each hold cell over the modes, grouped by
    the endpoint that path ends at."""
    modes = [mode for mode, rows in traces]
    if len(set(modes)) != len(modes):
        raise Failure("two trace tables of one release are of the mode %s" % modes[0])
    for mode, rows in traces:
        if set(rows) != set(classes):
            missing = sorted(set(classes) ^ set(rows))
            raise Failure("the %s trace and the class table disagree on %d hold cells, %s first"
                          % (mode, len(missing), missing[0]))

    figures = {}
    for name in CLASSES:
        figures[name] = {"cells": 0, "untraced": 0, "later": 0, "endpoints": {}}
    for cell, name in classes.items():
        entry = figures[name]
        entry["cells"] += 1
        later = earlier is not None and cell not in earlier
        if earlier is None:
            entry["later"] = float("nan")
        elif later:
            entry["later"] += 1
        worst = None
        for mode, rows in traces:
            row = rows[cell]
            if row and (worst is None or row["slack"] < worst["slack"]):
                worst = row
        if worst is None:
            entry["untraced"] += 1
            continue
        endpoint = entry["endpoints"].setdefault(worst["endpoint"], {"cells": 0, "later": 0, "worst": worst})
        endpoint["cells"] += 1
        endpoint["later"] += later
        if worst["slack"] < endpoint["worst"]["slack"]:
            endpoint["worst"] = worst
    return figures


def median(values):
    return statistics.median(values) if values else float("nan")


def class_row(entry):
    paths = [endpoint["worst"] for endpoint in entry["endpoints"].values()]
    registers = [path for path in paths if path["launch_master"] not in ("port",)
                 and not path["launch_master"].startswith("fakeram")]
    fast = [path for path in registers if path["launch_vt"] in ("SLVT", "LVT")]
    count = len(paths)
    row = {
        "cells": entry["cells"],
        "later": entry["later"],
        "later_endpoints": (sum(1 for endpoint in entry["endpoints"].values() if endpoint["later"])
                            if entry["later"] == entry["later"] else float("nan")),
        "untraced": entry["untraced"],
        "endpoints": count,
        "per_endpoint": (entry["cells"] - entry["untraced"]) / count if count else float("nan"),
        "skew": median([path["capture"] - path["launch_clock"] for path in paths]),
        "clock_to_q": median([path["clock_to_q"] for path in registers]),
        "fast_launch": 100.0 * len(fast) / len(registers) if registers else float("nan"),
        "data": median([path["data"] for path in paths]),
        "hold_time": median([path["hold_time"] for path in paths]),
        "offset": median([path["offset"] for path in paths]),
        "need": median([path["need"] for path in paths]),
        "hold_delay": median([path["hold_delay"] for path in paths]),
        "slack": median([path["slack"] for path in paths]),
        "met": sum(1 for path in paths if path["need"] <= -REPAIR_MARGIN),
    }
    row["met_cells"] = sum(endpoint["cells"] for endpoint in entry["endpoints"].values()
                           if endpoint["worst"]["need"] <= -REPAIR_MARGIN)
    row["later_met"] = (sum(1 for endpoint in entry["endpoints"].values()
                            if endpoint["later"] and endpoint["worst"]["need"] <= -REPAIR_MARGIN)
                        if entry["later"] == entry["later"] else float("nan"))
    return row


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
COLUMNS = [
    ("cells", "Cells", "%6d"),
    ("later", "Later", "%5d"),
    ("endpoints", "Ends", "%5d"),
    ("later_endpoints", "LEnds", "%5d"),
    ("per_endpoint", "Per", "%5.2f"),
    ("skew", "Skew", "%6.1f"),
    ("clock_to_q", "CkQ", "%5.1f"),
    ("fast_launch", "L/SL%", "%5.1f"),
    ("data", "Data", "%6.1f"),
    ("hold_time", "Hold", "%5.1f"),
    ("offset", "Unc", "%5.1f"),
    ("need", "Need", "%6.1f"),
    ("hold_delay", "Added", "%6.1f"),
    ("slack", "Slack", "%6.1f"),
    ("met", "Met", "%5d"),
    ("met_cells", "MetC", "%5d"),
    ("later_met", "LMet", "%5d"),
]


def format_row(label, row):
    cells = []
    for key, title, form in COLUMNS:
        width = len(form % 0)
        value = row[key]
        cells.append(("%" + str(width) + "s") % "-" if value != value else form % value)
    return "%-10s %s" % (label, " ".join(cells))


def header():
    titles = []
    for key, title, form in COLUMNS:
        titles.append(("%" + str(len(form % 0)) + "s") % title)
    return "%-10s %s" % ("Class", " ".join(titles))


def main():
    parser = argparse.ArgumentParser(description="Hold cells by class, endpoint and hold budget")
    parser.add_argument("--release", nargs="+", action="append", required=True,
                        metavar="NAME CLASSES TRACE",
                        help="release name, class table of hold_classes.tcl, then its trace tables")
    parser.add_argument("--earlier", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="an earlier stage's layout of a release, for the cells added after it")
    args = parser.parse_args()

    try:
        earlier = {}
        for name, path in args.earlier:
            earlier[name] = read_components(path)
        results = []
        for entry in args.release:
            if len(entry) < 3:
                raise Failure("--release %s names no trace table" % " ".join(entry))
            name, class_path, trace_paths = entry[0], entry[1], entry[2:]
            classes = read_classes(class_path)
            traces = [read_trace(path) for path in trace_paths]
            figures = release_figures(classes, traces, earlier.get(name))
            rows = {label: class_row(figures[label]) for label in CLASSES}
            if not any(row["endpoints"] for row in rows.values()):
                raise Failure("release %s has no traced endpoint" % name)
            results.append((name, name in earlier, [mode for mode, rows_ in traces], rows))
    except Failure as failure:
        print("FAIL  %s" % failure)
        return 1

    print("Hold cells by class, each at the worst of its modes, per endpoint of that path")
    print("")
    print("Later counts the cells added after the earlier layout given, LEnds their endpoints.")
    print("Ends are the endpoints that carry hold cells and Per the hold cells per endpoint. For")
    print("the worst path of each endpoint, in ps at the medians: Skew is capture less launch clock")
    print("arrival, CkQ the launch clock to output (registers), L/SL% the share of register")
    print("launches on LVT or SLVT flip-flops, Data the data path without its hold cells, Hold the")
    print("library hold time, Unc the uncertainty less reconvergence pessimism, Need what the path")
    print("lacks without hold cells, Added the delay of its hold cells. Met counts the endpoints")
    print("whose path meets hold by %.0f ps or more without any hold cell, MetC their cells and"
          % REPAIR_MARGIN)
    print("LMet those of them that carry cells added after the earlier layout.")
    for name, has_earlier, modes, rows in results:
        print("")
        print("Release %s (%s)" % (name, ", ".join(modes)))
        print(header())
        for label in CLASSES:
            print(format_row(label, rows[label]))
        totals = {key: sum(rows[label][key] for label in CLASSES)
                  for key in ("cells", "later", "endpoints", "later_endpoints", "met", "met_cells",
                              "later_met", "untraced")}
        print("%-10s %6d %5s %5d %5s %5.2f" % ("total", totals["cells"],
                                              "%d" % totals["later"] if has_earlier else "-",
                                              totals["endpoints"],
                                              "%d" % totals["later_endpoints"] if has_earlier else "-",
                                              (totals["cells"] - totals["untraced"]) / totals["endpoints"]))
        print("Endpoints that meet hold by %.0f ps without hold cells: %d, with %d cells"
              % (REPAIR_MARGIN, totals["met"], totals["met_cells"]))
        if has_earlier:
            print("Cells added after the earlier layout: %d, at %d endpoints, %d of which meet hold"
                  " by %.0f ps without hold cells" % (totals["later"], totals["later_endpoints"],
                                                      totals["later_met"], REPAIR_MARGIN))

    if len(results) >= 2:
        first, last = results[0], results[-1]
        print("")
        print("Release %s less release %s" % (last[0], first[0]))
        print(header())
        for label in CLASSES:
            difference = {key: last[3][label][key] - first[3][label][key] for key, title, form in COLUMNS}
            print(format_row(label, difference))

    print("")
    print("PASS  hold trace of %d releases" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
