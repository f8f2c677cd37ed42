#!/usr/bin/env python3
# ============================================================================
# slack_gate.py : fail on flow slack that signoff/pending does not list
# ============================================================================
import re
import sys
from pathlib import Path

PATTERN = re.compile(r"^worst slack (max|min) (-?[0-9.]+|INF|-INF)\s*$")
CHECK_NAME = {"max": "setup", "min": "hold"}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 5:
        print("usage: slack_gate.py LEVEL STAGE REPORT PENDING")
        return 2
    level, stage, report, pending = sys.argv[1:]
    if not Path(report).is_file():
        print(f"FAIL {level} {stage}: no report {report}")
        return 1
    listed = pending_keys(pending)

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
        if slack >= 0:
            print(f"pass {key}: {slack} ps")
        elif key in listed:
            print(f"open {key}: {slack} ps, listed in {pending}")
        else:
            print(f"FAIL {key}: {slack} ps, not listed in {pending}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
