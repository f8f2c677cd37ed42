#!/usr/bin/env python3
# ============================================================================
# slack_gate.py : fail on flow slack that signoff/pending does not list
# ============================================================================
# slack_gate.py LEVEL STAGE REPORT PENDING reads the worst setup and hold
# slack of one flow stage. A negative slack passes only when PENDING lists
# its key (flow-LEVEL-STAGE-setup or -hold) with a figure that the slack
# does not fall below, by more than the report's rounding to 0.1 ps. A
# listed key whose slack is met fails too, so a met row is taken out.
import re
import sys
from pathlib import Path

PATTERN = re.compile(r"^worst slack (max|min) (-?[0-9.]+|INF|-INF)\s*$")
FIGURE = re.compile(r"^(-[0-9]+(?:\.[0-9]+)?) ps\b")
CHECK_NAME = {"max": "setup", "min": "hold"}
ROUNDING = 0.05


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


def main():
    if len(sys.argv) != 5:
        print("usage: slack_gate.py LEVEL STAGE REPORT PENDING")
        return 2
    level, stage, report, pending = sys.argv[1:]
    if not Path(report).is_file():
        print(f"FAIL {level} {stage}: no report {report}")
        return 1
    if not Path(pending).exists():
        print(f"FAIL {level} {stage}: no pending list {pending}")
        return 1
    rows = pending_rows(pending)

    # Every slack line must parse, and the setup line must be present
    found = {}
    for line in Path(report).read_text().splitlines():
        if line.startswith("worst slack"):
            match = PATTERN.match(line.strip())
            if not match:
                print(f"FAIL {level} {stage}: unparsed line '{line.strip()}'")
                return 1
            found[match.group(1)] = match.group(2)
    if "max" not in found:
        print(f"FAIL {level} {stage}: no setup slack in {report}")
        return 1

    status = 0
    for kind, text in sorted(found.items()):
        key = f"flow-{level}-{stage}-{CHECK_NAME[kind]}"
        slack = float("inf") if text == "INF" else float(text)
        if text == "-INF":
            slack = float("-inf")
        if key in rows:
            figure = FIGURE.match(rows[key])
            if not figure:
                print(f"FAIL {key}: its row in {pending} does not start with a negative figure in ps")
                status = 1
            elif slack >= 0:
                print(f"FAIL {key}: {slack} ps is met, and {pending} still lists it at {figure.group(1)} ps")
                status = 1
            elif slack < float(figure.group(1)) - ROUNDING:
                print(f"FAIL {key}: {slack} ps, worse than {figure.group(1)} ps listed in {pending}")
                status = 1
            else:
                print(f"open {key}: {slack} ps, listed in {pending} at {figure.group(1)} ps")
        elif slack >= 0:
            print(f"pass {key}: {slack} ps")
        else:
            print(f"FAIL {key}: {slack} ps, not listed in {pending}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
