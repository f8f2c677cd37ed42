#!/usr/bin/env python3
# ============================================================================
# ir_basis.py : the top's static drop with the memories at the requirements'
#               figures
# ============================================================================
# The sign-off command takes each memory at its Liberty power plus the
# level's [power] macro_mw, so the kit's placeholder memory views add their
# own internal power to the figures that the requirements give a memory
# (Requirements, power and IR drop). This script prepares a drop analysis of
# the top in which every memory draws its figure alone, and judges its
# result. Instance powers come from the sign-off command's power reports of
# both levels; the sources are the top's [power.sources] table.
#
#   python3 checks/ir_basis.py prepare BASIS TOP_POWER PART_POWER TOP_LIMITS
#           PART_LIMITS TOP_SIGNOFF OUT NET=VOLTS ...
#   python3 checks/ir_basis.py judge TOP_LIMITS OUT NET=VOLTS ...
#   python3 checks/ir_basis.py agree SIGNOFF_REPORT OUT NET=VOLTS ...
#
# BASIS is "requirements" (a memory draws its macro_mw figure alone) or
# "measured" (its report's power plus the figure, as sign-off counts it, to
# compare the analysis with sign-off's). prepare writes OUT/powers.tsv, one
# OUT/NET.sources (layer, x and y in um, a line each) for each net of the
# sources and OUT/basis.txt. judge reads OUT/NET.voltage.csv and fails when
# a net's worst drop exceeds the top's ir_drop_pct. agree fails unless the
# worst drop over the nets equals the sign-off report's ir_drop_mv within
# AGREE_MV, which shows on the measured basis that the analysis is sign-off's.
# Each fails as well when any file, row or figure is missing or unparsed.
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

REPORT_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


AGREE_MV = 0.05


class BasisError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BasisError("cannot read %s: %s" % (path, error))


def read_report(path):
    """[(instance, cell, total watts)] of a power report, every row parsed."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BasisError("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        raise BasisError("%s: header is not %s" % (path, " ".join(REPORT_HEADER)))
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER):
            raise BasisError("%s line %d: %d fields, not %d" % (path, number, len(fields), len(REPORT_HEADER)))
        try:
            watts = float(fields[5])
        except ValueError:
            raise BasisError("%s line %d: total '%s' is not a number" % (path, number, fields[5]))
        if watts < 0:
            raise BasisError("%s line %d: negative power" % (path, number))
        rows.append((fields[0], fields[1], watts))
    if not rows:
        raise BasisError("%s has no instance rows" % path)
    return rows


def memory_figures(limits_path, memories):
    """Watts that the level's limits give each memory; every memory needs one."""
    limits = read_toml(limits_path)
    figures = limits.get("power", {}).get("macro_mw", {})
    missing = sorted(m for m in memories if m not in figures)
    if missing:
        raise BasisError("%s gives no [power] macro_mw figure for %s" % (limits_path, ", ".join(missing)))
    return {name: float(figures[name]) / 1000.0 for name in memories}


def level_powers(rows, figures, basis):
    """{instance: watts} of one level, and the memories' count and watts."""
    powers = {}
    count = 0
    memory_watts = 0.0
    for instance, cell, watts in rows:
        if cell in figures:
            watts = figures[cell] if basis == "requirements" else watts + figures[cell]
            count += 1
            memory_watts += watts
        powers[instance] = watts
    return powers, count, memory_watts


def parse_nets(nets):
    """[(net, volts)] of NET=VOLTS arguments."""
    parsed = []
    for item in nets:
        m = re.match(r"^(\S+)=([\d.]+)$", item)
        if not m:
            raise BasisError("net '%s' is not NET=VOLTS" % item)
        parsed.append((m.group(1), float(m.group(2))))
    if not parsed:
        raise BasisError("no nets given")
    return parsed


def prepare(basis, top_power, part_power, top_limits, part_limits, top_signoff, out, *nets):
    if basis not in ("requirements", "measured"):
        raise BasisError("basis '%s' is neither requirements nor measured" % basis)
    settings = read_toml(top_signoff)
    macros = [m.get("name") for m in settings.get("macro", [])]
    blocks = [m.get("name") for m in settings.get("macro", []) if "lib" in m]
    memories = [m for m in macros if m not in blocks]
    if len(blocks) != 1 or not memories:
        raise BasisError("%s: expected one hardened block and its memories under [[macro]]" % top_signoff)
    block = blocks[0]

    part_rows = read_report(part_power)
    part_memories = sorted({cell for _, cell, _ in part_rows if cell in memories})
    part, part_count, part_memory_w = level_powers(part_rows, memory_figures(part_limits, part_memories), basis)
    part_w = sum(part.values())

    top_rows = read_report(top_power)
    top_memories = sorted({cell for _, cell, _ in top_rows if cell in memories})
    top, top_count, top_memory_w = level_powers(top_rows, memory_figures(top_limits, top_memories), basis)
    blocks_placed = [instance for instance, cell, _ in top_rows if cell == block]
    if not blocks_placed:
        raise BasisError("%s has no instance of %s" % (top_power, block))
    for instance in blocks_placed:
        top[instance] = part_w

    sources = settings.get("power", {}).get("sources", {})
    if not sources:
        raise BasisError("%s has no [power.sources] table" % top_signoff)
    volts = dict(parse_nets(nets))
    if sorted(volts) != sorted(sources):
        raise BasisError("nets given (%s) are not the nets of the sources (%s)"
                         % (", ".join(sorted(volts)), ", ".join(sorted(sources))))
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for net, points in sources.items():
        lines = []
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise BasisError("%s: source %r of %s is not [layer, x, y]" % (top_signoff, point, net))
            lines.append("%s %.3f %.3f" % (point[0], float(point[1]), float(point[2])))
        if not lines:
            raise BasisError("%s: no sources for %s" % (top_signoff, net))
        (out / ("%s.sources" % net)).write_text("\n".join(lines) + "\n")
    with open(out / "powers.tsv", "w") as handle:
        for instance, watts in top.items():
            if watts > 0:
                handle.write("%s\t%.6e\n" % (instance, watts))
    summary = [
        "basis %s" % basis,
        "partition %.1f mW (%d memories %.1f mW)" % (part_w * 1e3, part_count, part_memory_w * 1e3),
        "top %.1f mW with %d partitions (%d memories %.1f mW)"
        % (sum(top.values()) * 1e3, len(blocks_placed), top_count, top_memory_w * 1e3),
        "sources %s" % ", ".join("%s %d" % (net, len(points)) for net, points in sources.items()),
    ]
    (out / "basis.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


def worst_drop(path, volts):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise BasisError("cannot read %s: %s" % (path, error))
    if not rows or [f.strip() for f in rows[0]] != VOLTAGE_HEADER:
        raise BasisError("%s: header is not the analysis' voltage header" % path)
    worst = None
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(VOLTAGE_HEADER):
            raise BasisError("%s line %d: %d fields" % (path, number, len(row)))
        try:
            voltage = float(row[5])
        except ValueError:
            raise BasisError("%s line %d: voltage '%s' is not a number" % (path, number, row[5]))
        drop = abs(volts - voltage)
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], row[3], row[4])
    if worst is None:
        raise BasisError("%s has no voltage rows" % path)
    return worst


def agree(report, out, nets):
    try:
        with open(report) as handle:
            figures = json.load(handle)["checks"]["ir"]["figures"]
        signed = float(figures["ir_drop_mv"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BasisError("%s gives no ir_drop_mv: %s" % (report, error))
    worst = max(worst_drop(Path(out) / ("%s.voltage.csv" % net), volts)[0] * 1e3
                for net, volts in parse_nets(nets))
    word = "pass" if abs(worst - signed) <= AGREE_MV else "FAIL"
    print("%s ir-basis-agree worst %.3f mV against sign-off's %.3f mV (within %.2f mV)"
          % (word, worst, signed, AGREE_MV))
    return word == "FAIL"


def judge(top_limits, out, nets):
    limit = read_toml(top_limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise BasisError("%s gives no [limits] ir_drop_pct" % top_limits)
    nets = parse_nets(nets)
    supply = max(volts for _, volts in nets)
    failed = 0
    for net, volts in nets:
        drop, instance, x, y = worst_drop(Path(out) / ("%s.voltage.csv" % net), volts)
        pct = 100.0 * drop / supply
        word = "pass" if pct <= limit else "FAIL"
        failed += word == "FAIL"
        print("%s ir-basis-%s %.3f%% (%.2f mV at %s, %s %s um) against %.1f%%"
              % (word, net, pct, drop * 1e3, instance, x, y, limit))
    return failed


def main():
    args = sys.argv[1:]
    try:
        if len(args) >= 9 and args[0] == "prepare":
            prepare(*args[1:])
            return 0
        if len(args) >= 4 and args[0] == "judge":
            return 1 if judge(args[1], args[2], args[3:]) else 0
        if len(args) >= 4 and args[0] == "agree":
            return 1 if agree(args[1], args[2], args[3:]) else 0
        raise BasisError("usage: ir_basis.py prepare BASIS TOP_POWER PART_POWER TOP_LIMITS PART_LIMITS"
                         " TOP_SIGNOFF OUT NET=VOLTS ... | judge TOP_LIMITS OUT NET=VOLTS ..."
                         " | agree SIGNOFF_REPORT OUT NET=VOLTS ...")
    except BasisError as error:
        print("FAIL ir-basis: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
