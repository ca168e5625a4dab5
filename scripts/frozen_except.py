#!/usr/bin/env python3
# ==============================================================================
# frozen_except.py
# Removed cells of the ECO patch in the frozen exceptions
# ==============================================================================
"""Writes, or with --check compares, the block of removed cells in the
[frozen] except list of a sign-off configuration, between its two marker
lines, from the patch list that eco_patch.py reports."""

import argparse
import re
import sys

BEGIN = "  # Removed cells, written by scripts/frozen_except.py from the patch list"
END = "  # End of the removed cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch list of eco_patch.py")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    removed = [line.split()[2] for line in open(args.patch) if line.startswith("removed ")]
    if not removed:
        print("FAIL  the patch list %s removes no cell" % args.patch)
        return 1
    lines = open(args.config).read().split("\n")
    if BEGIN not in lines or END not in lines:
        print("FAIL  %s has no block of removed cells" % args.config)
        return 1
    first = lines.index(BEGIN)
    last = lines.index(END)
    block = ['  "%s",' % name for name in removed]
    if args.check:
        listed = [re.sub(r'^\s*"(.*)",\s*$', r"\1", line) for line in lines[first + 1:last]]
        if listed != removed:
            missing = sorted(set(removed) - set(listed))
            extra = sorted(set(listed) - set(removed))
            print("FAIL  %s lists %d removed cells, the patch removes %d (missing %s, extra %s)"
                  % (args.config, len(listed), len(removed), missing[:3], extra[:3]))
            return 1
        print("PASS  %s lists the %d cells that the patch removes" % (args.config, len(removed)))
        return 0
    lines[first + 1:last] = block
    open(args.config, "w").write("\n".join(lines))
    print("%s: %d removed cells written" % (args.config, len(removed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
