#!/usr/bin/env python3
# ============================================================================
# drc_gate.py : fail on router DRC markers that signoff/pending does not list
# ============================================================================
# drc_gate.py LEVEL STAGE REPORT PENDING reads the marker report that a
# stage's detailed routing writes. Each marker is three lines: its type, its
# sources and its box with the layer. The count must be zero, or no more
# than the figure of the row flow-LEVEL-STAGE-drc ("N markers") in PENDING.
# A listed row whose count is zero fails, so that a met row is taken out. A
# missing report or a line that does not parse fails.
import re
import sys
from collections import Counter
from pathlib import Path

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\tsrcs:( .*)?$")
POINT = r"\(\s*-?[0-9.]+,\s*-?[0-9.]+\s*\)"
BOX = re.compile(rf"^\tbbox = {POINT} - {POINT} on Layer (\S+)$")
FIGURE = re.compile(r"^([0-9]+) markers\b")


def pending_rows(path):
    """Key and remaining text of each row of the pending list."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        rows[parts[0]] = parts[1] if len(parts) > 1 else ""
    return rows


def markers(report):
    """Marker count by type and layer, or the first line that does not parse."""
    lines = Path(report).read_text().splitlines()
    kinds = Counter()
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        block = lines[index:index + 3]
        kind = TYPE.match(block[0])
        sources = len(block) > 1 and SOURCES.match(block[1])
        box = len(block) > 2 and BOX.match(block[2])
        if not (kind and sources and box):
            return None, f"line {index + 1}: '{lines[index]}' does not start a marker of three lines"
        kinds[f"{kind.group(1)} on {box.group(1)}"] += 1
        index += 3
    return kinds, None


def main():
    if len(sys.argv) != 5:
        print("usage: drc_gate.py LEVEL STAGE REPORT PENDING")
        return 2
    level, stage, report, pending = sys.argv[1:]
    key = f"flow-{level}-{stage}-drc"
    if not Path(report).is_file():
        print(f"FAIL {key}: no report {report}")
        return 1
    if not Path(pending).exists():
        print(f"FAIL {key}: no pending list {pending}")
        return 1
    kinds, fault = markers(report)
    if fault:
        print(f"FAIL {key}: {report} {fault}")
        return 1
    count = sum(kinds.values())
    detail = f"{count} markers"
    if count:
        detail += " (" + ", ".join(f"{n} {kind}" for kind, n in kinds.most_common(5))
        detail += ", ...)" if len(kinds) > 5 else ")"

    rows = pending_rows(pending)
    if key not in rows:
        if count:
            print(f"FAIL {key}: {detail}, not listed in {pending}")
            return 1
        print(f"pass {key}: {detail} in {report}")
        return 0
    figure = FIGURE.match(rows[key])
    if not figure:
        print(f"FAIL {key}: its row in {pending} does not start with a count of markers")
        return 1
    if count == 0:
        print(f"FAIL {key}: none, and {pending} still lists {figure.group(1)}")
        return 1
    if count > int(figure.group(1)):
        print(f"FAIL {key}: {detail}, more than the {figure.group(1)} listed in {pending}")
        return 1
    print(f"open {key}: {detail}, listed in {pending} at {figure.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
