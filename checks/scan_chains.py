#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through placed netlists
# ============================================================================
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

PART_CHAINS = 8
TOP_CHAINS = 4
PARTITIONS = 4
GATE_DEPTH = 12
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LIBERTY_GROUPS = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]


class CheckError(Exception):
    pass


# ============================================================================
# Cell library
# ============================================================================
def read_liberty():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    cells = {}
    for name in LIBERTY_GROUPS:
        path = folder / name
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[VT_SUFFIX.sub("", match.group(1))] = pins
    if not cells:
        raise CheckError(f"no cells read from {folder}")
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    return bool(eval(expression, {"__builtins__": {}}, values))


def polarity(function, inputs, pin):
    """Return 0 for a positive unate input, 1 for a negative one."""
    others = [name for name in inputs if name != pin]
    seen = set()
    for combination in itertools.product([False, True], repeat=len(others)):
        values = dict(zip(others, combination))
        low = evaluate(function, {**values, pin: False})
        high = evaluate(function, {**values, pin: True})
        if low != high:
            seen.add(0 if high else 1)
    if len(seen) != 1:
        raise CheckError(f"input {pin} of '{function}' is not unate")
    return seen.pop()


# ============================================================================
# Netlist
# ============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def expand(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(module, part))
        return bits
    constant = re.match(r"^(\d+)'[bh][0-9a-fA-FxXzZ]+$", expression)
    if constant:
        return [f"const:{expression}"] * int(constant.group(1))
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not match:
        raise CheckError(f"{module.name}: unparsed net '{expression}'")
    name = clean(match.group(1))
    if match.group(2) and match.group(4):
        high, low = int(match.group(3)), int(match.group(5))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if match.group(2):
        return [f"{name}[{match.group(3)}]"]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, modules):
    text = Path(path).read_text()
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(clean(header.split("(")[0]))
        statements = [statement.strip() for statement in split_top(rest, ";")]
        for statement in statements:
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$",
                                   statement, re.S)
            if not declaration:
                continue
            for name in declaration.group(5).split(","):
                name = clean(name)
                if declaration.group(2):
                    module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    module.ports[name] = declaration.group(1)
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in expand(module, name):
                    module.drivers[bit] = ("port", name, bit)
        for statement in statements:
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                targets = expand(module, assign.group(1))
                sources = expand(module, assign.group(2))
                if len(targets) != len(sources):
                    raise CheckError(f"{module.name}: unequal assign '{statement}'")
                for target, source in zip(targets, sources):
                    module.drivers[target] = ("alias", source)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"{module.name}: unparsed statement '{statement[:80]}'")
            cell, name, connections = instance.groups()
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin:
                    raise CheckError(f"{module.name}: unparsed pin '{connection.strip()[:80]}'")
                pins[pin.group(1)] = pin.group(2)
            module.instances[clean(name)] = (cell, pins)
        modules[module.name] = module
    return modules


def connect(modules, cells):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            base = VT_SUFFIX.sub("", cell)
            for pin, expression in pins.items():
                if base in cells:
                    direction = cells[base].get(pin, ("input", None))[0]
                elif cell in modules:
                    direction = modules[cell].ports.get(pin, "input")
                else:
                    direction = "input"
                bits = expand(module, expression)
                if cell in modules and pin in modules[cell].widths:
                    high, low = modules[cell].widths[pin]
                    step = -1 if high >= low else 1
                    indices = list(range(high, low + step, step))
                else:
                    indices = [None] * len(bits)
                for bit, index in zip(bits, indices):
                    if direction == "output":
                        module.drivers[bit] = ("pin", name, pin, index)
                    else:
                        module.loads.setdefault(bit, []).append((name, pin, index))


# ============================================================================
# Tracing
# ============================================================================
def is_flop(cell):
    return cell.startswith("SDFH")


def single_input(cells, cell, pin):
    """Input pin and inversion of a buffer or inverter, else None."""
    base = VT_SUFFIX.sub("", cell)
    pins = cells.get(base)
    if not pins:
        return None
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    function = pins[pin][1]
    if len(inputs) != 1 or function is None:
        return None
    return inputs[0], polarity(function, inputs, inputs[0])


def back(modules, cells, module, bit):
    """Follow buffers and inverters back from a net to its first other source."""
    inversion = 0
    steps = 0
    while True:
        steps += 1
        if steps > 10000:
            raise CheckError(f"{module.name}: loop behind {bit}")
        driver = module.drivers.get(bit)
        if driver is None:
            raise CheckError(f"{module.name}: net {bit} has no driver")
        if driver[0] == "alias":
            if driver[1].startswith("const:"):
                return ("const", driver[1]), inversion
            bit = driver[1]
            continue
        if driver[0] == "port":
            return ("port", driver[2]), inversion
        _, name, pin, index = driver
        cell, pins = module.instances[name]
        if cell in modules:
            return ("block", name, pin, index), inversion
        if is_flop(cell):
            return ("flop", name), inversion
        through = single_input(cells, cell, pin)
        if through is None:
            return ("gate", name, pin), inversion
        inversion ^= through[1]
        bit = expand(module, pins[through[0]])[0]


def search_gates(modules, cells, module, bit, target, depth=0):
    """Inversion from a net back to a block pin, through any unate gates."""
    source, inversion = back(modules, cells, module, bit)
    if source[:4] == target:
        return inversion
    if source[0] != "gate" or depth >= GATE_DEPTH:
        return None
    cell, pins = module.instances[source[1]]
    base = VT_SUFFIX.sub("", cell)
    function = cells[base][source[2]][1]
    inputs = [name for name, (direction, _) in cells[base].items() if direction == "input"]
    for pin in inputs:
        if pin not in pins:
            continue
        found = search_gates(modules, cells, module, expand(module, pins[pin])[0], target, depth + 1)
        if found is not None:
            return inversion ^ polarity(function, inputs, pin) ^ found
    return None


def trace_chain(modules, cells, module, out_bit, in_bit):
    """Flops from scan input to scan output, each with the inversion from the
    scan input to the value it stores, and the inversion of the whole chain."""
    source, out_inversion = back(modules, cells, module, out_bit)
    names = []
    si_inversions = []
    while source[0] == "flop":
        name = source[1]
        if len(names) > len(module.instances):
            raise CheckError(f"{module.name}: chain to {out_bit} loops at {name}")
        cell, pins = module.instances[name]
        if "SI" not in pins:
            raise CheckError(f"{module.name}: {name} has no SI connection")
        names.append(name)
        source, inversion = back(modules, cells, module, expand(module, pins["SI"])[0])
        si_inversions.append(inversion)
    if source != ("port", in_bit):
        raise CheckError(f"{module.name}: chain to {out_bit} starts at {source}, not {in_bit}")
    if len(set(names)) != len(names):
        raise CheckError(f"{module.name}: chain to {out_bit} passes a flop twice")
    names.reverse()
    si_inversions.reverse()

    # Each flop stores its SI and drives QN, so every flop inverts once.
    stored = []
    total = 0
    for index, inversion in enumerate(si_inversions):
        total ^= inversion
        stored.append(total)
        total ^= 1
    return names, stored, total ^ out_inversion


def gates_without_test_enable(modules, cells, module):
    held = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if not cell.startswith("ICG"):
            continue
        source, inversion = back(modules, cells, module, expand(module, pins.get("SE", "1'b0"))[0])
        if source != ("port", "scan_en") or inversion:
            held.append(name)
    return held


def check_enables(modules, cells, module, names):
    for name in names:
        cell, pins = module.instances[name]
        source, inversion = back(modules, cells, module, expand(module, pins.get("SE", "1'b0"))[0])
        if source != ("port", "scan_en") or inversion:
            raise CheckError(f"{module.name}: SE of {name} comes from {source}, inversion {inversion}")


def level_chains(modules, cells, level):
    part = modules["wcb_part"]
    part_chains = []
    for chain in range(PART_CHAINS):
        part_chains.append(trace_chain(modules, cells, part, f"scan_out[{chain}]", f"scan_in[{chain}]"))
    chained = [name for names, _, _ in part_chains for name in names]
    loose = [name for name, (cell, _) in part.instances.items() if is_flop(cell)]
    if len(loose) != len(chained):
        missing = sorted(set(loose) - set(chained))
        raise CheckError(f"wcb_part: {len(missing)} scan flops on no chain, first {missing[:1]}")
    check_enables(modules, cells, part, chained)
    if level == "wcb_part":
        return part_chains, None

    top = modules["wcb_top"]
    chains = []
    for chain in range(PARTITIONS * PART_CHAINS):
        block = f"u_part{chain // PART_CHAINS}"
        index = chain % PART_CHAINS
        if block not in top.instances:
            raise CheckError(f"wcb_top: no instance {block}")
        out_inversion = search_gates(modules, cells, top, f"scan_out[{chain}]",
                                     ("block", block, "scan_out", index))
        if out_inversion is None:
            raise CheckError(f"wcb_top: scan_out[{chain}] does not reach {block}/scan_out[{index}]")
        cell, pins = top.instances[block]
        high, low = modules[cell].widths["scan_in"]
        bits = expand(top, pins["scan_in"])
        source, in_inversion = back(modules, cells, top, bits[high - index])
        if source != ("port", f"scan_in[{chain}]"):
            raise CheckError(f"wcb_top: {block}/scan_in[{index}] comes from {source}")
        names, stored, inversion = part_chains[index]
        chains.append(([f"{block}/{name}" for name in names],
                       [value ^ in_inversion for value in stored],
                       inversion ^ in_inversion ^ out_inversion))
    top_names = []
    for chain in range(TOP_CHAINS):
        bit = PARTITIONS * PART_CHAINS + chain
        chains.append(trace_chain(modules, cells, top, f"scan_out[{bit}]", f"scan_in[{bit}]"))
        top_names.extend(chains[-1][0])
    loose = [name for name, (cell, _) in top.instances.items() if is_flop(cell)]
    if len(loose) != len(top_names):
        missing = sorted(set(loose) - set(top_names))
        raise CheckError(f"wcb_top: {len(missing)} scan flops on no chain, first {missing[:1]}")
    check_enables(modules, cells, top, top_names)
    return chains, top


# ============================================================================
# Outputs
# ============================================================================
def find_flop(chains, pattern, first):
    for chain in range(first, len(chains)):
        for position, name in enumerate(chains[chain][0]):
            if re.search(pattern, name):
                return chain, position, name
    raise CheckError(f"no scan flop matches {pattern}")


def write_outputs(level, chains, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    count = len(chains)
    fill = [0] * count
    lines = [f"// Chains of {level}, written by the scan chain tracer",
             f"localparam int CHAINS = {count};",
             "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(c[0])) for c in chains) + "};",
             "localparam bit CHAIN_INVERT [CHAINS] = '{" + ", ".join(str(c[2]) for c in chains) + "};"]
    report = [f"{'chain':>5}  {'flops':>6}  {'inverts':>7}  first flop"]
    for index, (names, stored, inversion) in enumerate(chains):
        report.append(f"{index:>5}  {len(names):>6}  {inversion:>7}  {names[0] if names else '-'}")

    if level == "wcb_top":
        first_top = PARTITIONS * PART_CHAINS
        iso_chain, iso_position, iso_name = find_flop(chains, r"u_pwr_ctrl\.iso_q\b", first_top)
        off_chain, off_position, off_name = find_flop(chains, r"u_pwr_ctrl\.off_req_q\b", first_top)
        fill[off_chain] = 1 ^ chains[off_chain][1][off_position]
        fill[iso_chain] = 1 ^ chains[iso_chain][1][iso_position]
        off_loaded = fill[off_chain] ^ chains[off_chain][1][off_position]
        lines += ["localparam bit CHAIN_FILL [CHAINS] = '{" + ", ".join(map(str, fill)) + "};",
                  f"localparam int ISO_CHAIN = {iso_chain};",
                  f"localparam int ISO_POSITION = {iso_position};",
                  f"localparam int OFF_CHAIN = {off_chain};",
                  f"localparam int OFF_POSITION = {off_position};",
                  f"localparam bit OFF_LOADED = {off_loaded};",
                  f"`define ISO_FLOP_QN dut.\\{iso_name} .QN",
                  f"`define OFF_FLOP_QN dut.\\{off_name} .QN"]
        report += ["",
                   f"isolation flop {iso_name}: chain {iso_chain}, position {iso_position}",
                   f"off request flop {off_name}: chain {off_chain}, position {off_position}, "
                   f"loaded with {off_loaded} during the isolation case"]
    (out_dir / "chains.svh").write_text("\n".join(lines) + "\n")
    (out_dir / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: scan_chains.py LEVEL OUT_DIR PART_NETLIST [TOP_NETLIST]")
        return 2
    level, out_dir, *netlists = sys.argv[1:]
    try:
        if level not in ("wcb_part", "wcb_top") or len(netlists) != (1 if level == "wcb_part" else 2):
            raise CheckError(f"level {level} with {len(netlists)} netlists")
        cells = read_liberty()
        modules = {}
        for netlist in netlists:
            if not Path(netlist).is_file():
                raise CheckError(f"no netlist {netlist}")
            read_netlist(netlist, modules)
        for name in ("wcb_part", level):
            if name not in modules:
                raise CheckError(f"module {name} is not in {' '.join(netlists)}")
        connect(modules, cells)
        chains, _ = level_chains(modules, cells, level)
        write_outputs(level, chains, Path(out_dir))
    except CheckError as error:
        print(f"FAIL scan chains {level}: {error}")
        return 1
    print(f"traced {len(chains)} chains of {level}")

    # The chains are written first, so the shift simulation can still show
    # what clock gates without a test enable do to them.
    held = []
    for name in dict.fromkeys(("wcb_part", level)):
        held += [f"{name}/{gate}" for gate in gates_without_test_enable(modules, cells, modules[name])]
    if held:
        print(f"FAIL scan chains {level}: {len(held)} clock gates without scan_en on SE, first {held[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
