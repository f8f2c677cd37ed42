#!/usr/bin/env python3
# ============================================================================
# drc_pin_pads.py : M4.W.3 markers on the supply pins of black-box memories
# ============================================================================
# The memories have no layout, only the pins of their LEF views. A via that
# lands on one of their M4 supply pins leaves an M4 pad as tall as the pin,
# 96 nm, which the deck's M4.W.3 flags when no pin metal is drawn around it.
# This script shows that every M4.W.3 marker of a sign-off DRC run lies on
# such a pin: it places the supply pins of every memory of the level, and of
# the memories inside each hardened partition, and fails on any marker that
# none of them covers. It judges no other rule.
#
#   python3 checks/drc_pin_pads.py VIOLATIONS DEF LEF_DIR [PARTITION=DEF ...]
#
# VIOLATIONS is sign-off's drc/violations.txt, DEF the level's layout, and
# LEF_DIR holds the memories' LEF views. Each PARTITION=DEF names a hardened
# block whose own memories are placed through its instances in DEF.
# Exit 0: every marker explained; 1: a marker outside every supply pin;
# 2: an input that can't be read.
import os
import re
import sys

RULE = "M4.W.3"
LAYER = "M4"
SLACK = 0.001  # um, for rounding in the marker file


def fail(msg):
    sys.stderr.write("drc_pin_pads: %s\n" % msg)
    sys.exit(2)


def read_lef(path):
    """(width, height, [supply rectangles on LAYER])"""
    if not os.path.isfile(path):
        fail("no LEF view %s" % path)
    text = open(path).read()
    m = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not m:
        fail("no SIZE in %s" % path)
    width, height = float(m.group(1)), float(m.group(2))
    rects = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        body = pin.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            lm = re.match(r"^\s*LAYER\s+(\S+)", line)
            if lm:
                layer = lm.group(1)
                continue
            rm = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rm and layer == LAYER:
                rects.append(tuple(float(v) for v in rm.groups()))
    if not rects:
        fail("no %s supply pins in %s" % (LAYER, path))
    return width, height, rects


def place(rect, x, y, width, height, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail("orientation %s is not read" % orient)
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def read_def(path):
    """(units, [(name, master, x, y, orient)])"""
    if not os.path.isfile(path):
        fail("no DEF %s" % path)
    text = open(path).read()
    m = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not m:
        fail("no UNITS line in %s" % path)
    units = float(m.group(1))
    m = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not m:
        fail("no COMPONENTS section in %s" % path)
    comps = []
    for c in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                         m.group(1), re.M):
        comps.append((c.group(1), c.group(2), int(c.group(3)) / units, int(c.group(4)) / units, c.group(5)))
    return units, comps


def pads(def_path, lef_dir, views, dx=0.0, dy=0.0):
    """Supply pin rectangles of every memory placed in DEF, shifted by (dx, dy)."""
    _, comps = read_def(def_path)
    boxes = []
    for _, master, x, y, orient in comps:
        if not master.startswith(("fakeram", "fakeregfile")):
            continue
        if master not in views:
            views[master] = read_lef(os.path.join(lef_dir, master + ".lef"))
        width, height, rects = views[master]
        boxes += [place(r, x + dx, y + dy, width, height, orient) for r in rects]
    return boxes


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_pin_pads.py VIOLATIONS DEF LEF_DIR [PARTITION=DEF ...]")
    violations, def_path, lef_dir = sys.argv[1:4]
    partitions = {}
    for arg in sys.argv[4:]:
        if "=" not in arg:
            fail("partition argument %s is not NAME=DEF" % arg)
        name, path = arg.split("=", 1)
        partitions[name] = path
    views = {}
    boxes = pads(def_path, lef_dir, views)
    _, comps = read_def(def_path)
    for inst, master, x, y, orient in comps:
        if master in partitions:
            if orient != "N":
                fail("partition %s is placed %s; only N is read" % (inst, orient))
            boxes += pads(partitions[master], lef_dir, views, x, y)
    if not boxes:
        fail("no memory supply pins placed in %s" % def_path)

    if not os.path.isfile(violations):
        fail("no marker file %s" % violations)
    markers = []
    for number, line in enumerate(open(violations), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail("%s:%d: unread line: %s" % (violations, number, line))
        try:
            box = tuple(float(v) for v in fields[1:])
        except ValueError:
            fail("%s:%d: unread line: %s" % (violations, number, line))
        if fields[0] == RULE:
            markers.append(box)

    outside = []
    for x1, y1, x2, y2 in markers:
        if not any(b[0] - SLACK <= x1 and x2 <= b[2] + SLACK and b[1] - SLACK <= y1 and y2 <= b[3] + SLACK
                   for b in boxes):
            outside.append((x1, y1, x2, y2))
    print("drc_pin_pads: %d %s markers, %d on memory supply pins, %d elsewhere (%d pins placed)"
          % (len(markers), RULE, len(markers) - len(outside), len(outside), len(boxes)))
    for box in outside[:20]:
        print("  outside: %.3f %.3f %.3f %.3f" % box)
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
