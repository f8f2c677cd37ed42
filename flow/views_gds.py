# ============================================================================
# views_gds.py : read a level's hand-off GDS back
# ============================================================================

import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
gds = os.path.join(os.environ["VIEWS"], level, f"{level}.gds")
census_path = os.path.join(os.environ["VIEW_CHECKS"], f"{level}.census")

# ---------------------------------------------------------------------------
# Census of the DEF
# ---------------------------------------------------------------------------
if not os.path.exists(census_path):
    sys.exit(f"views: no census in {census_path}, so the layout check must run first")
expected = {}
with open(census_path) as census:
    for line in census:
        master, count = line.split()
        expected[master] = int(count)

# ---------------------------------------------------------------------------
# Instances under the top cell
# ---------------------------------------------------------------------------
# Every instance of the DEF is a cell instance of the top cell. Vias and
# wires are cells and shapes of their own, which the census leaves out.
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
failures = []
if top is None or top.name != level:
    failures.append(f"top cell is {top.name if top else 'missing'}, expected {level}")
else:
    found = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in expected:
            found[name] = found.get(name, 0) + instance.size()
    differ = [f"{name} {found.get(name, 0)} of {count}" for name, count in sorted(expected.items())
              if found.get(name, 0) != count]
    if differ:
        failures.append(f"{len(differ)} masters differ from the DEF, first {differ[:5]}")

    # A hardened block must bring its own layout.
    for name in os.environ.get("BLOCKS", "").split():
        if not layout.has_cell(name) or layout.cell(name).child_cells() == 0:
            failures.append(f"{name} has no layout of its own")

for failure in failures:
    print(f"FAIL gds: {failure}")
if failures:
    sys.exit(f"views: {len(failures)} failures in {gds}")
print(f"views: PASS gds {gds}, {sum(expected.values())} instances, top {top.name}")
