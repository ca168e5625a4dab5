#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py
# DRC windows of a sign-off run against an ECO's changes
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Layers that a window keeps clipped to its own box (devices, M1, V1)
WINDOW_LAYERS = {(1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0), (17, 0), (18, 0), (21, 0)}


def fail(text):
    print("FAIL  " + text)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------
def read_windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        fail("no window*.gds in %s" % folder)
    windows = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in WINDOW_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            fail("%s holds none of the window's base layers" % path)
        windows.append((os.path.basename(path), box))
    return windows


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS " not in text or "\nNETS " not in text:
        fail("%s has no units, components or nets" % path)
    scale = float(units.group(1))
    cells = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            fail("component %s in %s has no place" % (words[1], path))
        cells[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        start = statement.find("+ ROUTED")
        head = statement if start < 0 else statement[:start]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        route = " ".join(statement[start:].split()) if start >= 0 else ""
        points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", route)]
        nets[words[1]] = (pins, route, points)
    return cells, nets


def inside(windows, x, y):
    return [name for name, box in windows if box.left <= x <= box.right and box.bottom <= y <= box.top]


# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    args = parser.parse_args()

    windows = []
    seen = set()
    for folder in args.windows:
        for name, box in read_windows(folder):
            if box.to_s() not in seen:
                seen.add(box.to_s())
                windows.append((name, box))
    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    added = [name for name, (master, x, y) in final_cells.items()
             if name not in start_cells and not master.startswith(("FILLER", "DECAP", "TAPCELL"))]
    removed = [name for name in start_cells if name not in final_cells
               and not start_cells[name][0].startswith(("FILLER", "DECAP", "TAPCELL"))]
    changed = [name for name, net in final_nets.items()
               if name not in start_nets or start_nets[name][:2] != net[:2]]
    if not added and not changed:
        fail("the two DEFs do not differ")

    touched_windows = set()
    added_in = 0
    for name in added:
        master, x, y = final_cells[name]
        hits = inside(windows, x, y)
        added_in += bool(hits)
        touched_windows.update(hits)
    removed_in = sum(1 for name in removed if inside(windows, *start_cells[name][1:]))
    points = 0
    points_in = 0
    for name in changed:
        for x, y in final_nets[name][2]:
            points += 1
            hits = inside(windows, x, y)
            points_in += bool(hits)
            touched_windows.update(hits)

    print("Windows checked            %6d" % len(windows))
    print("Windows that the ECO meets %6d" % len(touched_windows))
    print("Cells added                %6d, %5d (%.1f%%) in a checked window" % (len(added), added_in, 100.0 * added_in / max(1, len(added))))
    print("Cells removed              %6d, %5d (%.1f%%) in a checked window" % (len(removed), removed_in, 100.0 * removed_in / max(1, len(removed))))
    print("Nets changed               %6d, %5d of %d route points (%.1f%%) in a checked window"
          % (len(changed), points_in, points, 100.0 * points_in / max(1, points)))
    print("PASS  windows compared with the ECO's changes")


if __name__ == "__main__":
    main()
