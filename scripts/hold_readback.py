#!/usr/bin/env python3
# ==============================================================================
# hold_readback.py
# Hand-off hold report against the sign-off run's figures
# ==============================================================================

import argparse
import json
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.(\d+))\s+slack \((MET|VIOLATED)\)\s*$")
CLOCK_EDGE = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+clock (\S+) \((?:rise|fall) edge\)\s*$")


class Failure(Exception):
    pass


def report_figures(path):
    """Worst hold slack (ns) of the report, with the removal checks left out
    as sign-off counts them apart, the rounding of its figures, the number of
    paths and the clocks that they name."""
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise Failure("no hold report: %s" % error)
    worst = None
    digits = None
    paths = 0
    clocks = set()
    removal = False
    for line in lines:
        if line.startswith("Startpoint:"):
            paths += 1
            removal = False
        elif "removal check against" in line:
            removal = True
        edge = CLOCK_EDGE.match(line)
        if edge:
            clocks.add(edge.group(1))
        if "slack" not in line:
            continue
        match = SLACK.match(line)
        if not match:
            raise Failure("unparsed slack line in %s: %s" % (path, line.strip()))
        digits = len(match.group(2)) if digits is None else min(digits, len(match.group(2)))
        if removal:
            continue
        slack = float(match.group(1))
        worst = slack if worst is None else min(worst, slack)
    if not paths or worst is None:
        raise Failure("%s holds no hold path" % path)
    return worst, digits, paths, clocks


def constraint_clocks(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failure("no constraints: %s" % error)
    clocks = set(re.findall(r"^create_(?:generated_)?clock\s+-name\s+(\S+)", text, re.M))
    if not clocks:
        raise Failure("%s defines no clock" % path)
    return clocks


def signoff_figure(path, mode, corner):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Failure("no sign-off report: %s" % error)
    key = "hold_slack_%s_%s_ns" % (mode, corner)
    figure = report.get("figures", {}).get(key)
    if not isinstance(figure, (int, float)):
        raise Failure("%s has no figure %s" % (path, key))
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description="Hand-off hold report against sign-off")
    parser.add_argument("--report", required=True, help="hold report of the hand-off")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--sdc", required=True, help="standalone constraints of the mode and corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    options = parser.parse_args()
    name = options.report
    failures = []
    try:
        worst, digits, paths, clocks = report_figures(options.report)
        figure = signoff_figure(options.signoff, options.mode, options.corner)
        defined = constraint_clocks(options.sdc)
    except Failure as error:
        print("FAIL  %s" % error)
        return 1

    # The report rounds its slacks, so the two agree to half its last digit.
    limit = 0.5 * 10 ** -digits
    if abs(worst - figure) > limit + 1e-9:
        failures.append("%s: worst hold slack %.1f ps, where sign-off's %s %s is %.1f ps"
                        % (name, worst * 1000, options.mode, options.corner, figure * 1000))
    foreign = sorted(clocks - defined)
    if foreign:
        failures.append("%s times %s, which the %s constraints do not define"
                        % (name, ", ".join(foreign), options.mode))
    for failure in failures:
        print("FAIL  %s" % failure)
    if failures:
        return 1
    print("PASS  %s: worst hold slack %.1f ps over %d paths, as sign-off's %s %s (%.3f ps); clocks %s"
          % (name, worst * 1000, paths, options.mode, options.corner, figure * 1000,
             ", ".join(sorted(clocks))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
