# ===========================================================================
# cell_counts.py  Synthesized cells of one level by unit
# ===========================================================================
# Usage: python3 runs/cell_counts.py NETLIST
#
# Synthesis keeps the hierarchical names of registers and kept cells only
# (u_reduce.total_a_s0[3]$_DFF_P_). Every other cell is counted with the
# unit of most of the cells that its outputs drive, and logic that drives
# only ports, macros or slice inputs with the unit of its drivers.
# Buffers and ties are counted apart, as sign-off's size check does.

import collections
import glob
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ANONYMOUS = re.compile(r"^_\d+_$")
WRAPPERS = {"misty_sram", "misty_clock_gate", "misty_reset_sync"}


def fail(message):
    sys.exit(f"cell_counts.py: {message}")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")

    cells = []
    head = re.compile(r"^  (\S+) +(\\\S+|\S+) +\($")
    pin = re.compile(r"^    \.(\w+)\((.*)\),?$")
    current = None
    for line in text.splitlines():
        if current is None:
            match = head.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        if line.strip() == ");":
            cells.append(current)
            current = None
            continue
        match = pin.match(line)
        if not match:
            fail(f"{path}: unreadable pin line: {line.strip()[:60]}")
        nets = match.group(2).strip()
        if nets.startswith("{"):
            nets = [n.strip() for n in nets.strip("{} ").split(",")]
        else:
            nets = [nets]
        current[2][match.group(1)] = [n.lstrip("\\").strip() for n in nets if n]
    if current is not None or not cells:
        fail(f"{path}: no complete cell list")
    return modules[0], cells


def read_instances(root, module):
    files = glob.glob(os.path.join(root, "rtl", "*", module + ".sv"))
    if len(files) != 1:
        fail(f"no RTL file for {module} under {root}/rtl")
    text = open(files[0]).read()
    pattern = r"^\s*(misty_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\("
    return {name: kind for kind, name in re.findall(pattern, text, re.M)}


# Hierarchy of an instance name down to the first unit of the level
def unit_of_name(name, instances, module):
    parts = re.split(r"\.(?![^\[]*\])", name)
    for depth, part in enumerate(parts[:-1]):
        if part in instances and instances[part] not in WRAPPERS:
            folded = [re.sub(r"\[\d+\]", "[*]", p) for p in parts[:depth + 1]]
            return ".".join(folded), instances[part]
    return "\\-", module


def attribute(cells, instances, module):
    unit = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        if STANDARD_CELL.search(kind):
            outputs = [p for p in pins if p in OUTPUT_PINS]
            if not outputs:
                fail(f"{name} ({kind}) has no known output pin")
            for p, nets in pins.items():
                for net in nets:
                    (drivers if p in OUTPUT_PINS else loads)[net].append(index)
        else:
            for nets in pins.values():
                for net in nets:
                    loads[net].append(index)
        if not ANONYMOUS.match(name) and STANDARD_CELL.search(kind):
            unit[index] = unit_of_name(name, instances, module)

    anonymous = [i for i, c in enumerate(cells) if ANONYMOUS.match(c[1])]
    fanout = {i: [] for i in anonymous}
    fanin = {i: [] for i in anonymous}
    for net, sources in drivers.items():
        for source in sources:
            if source in fanout:
                fanout[source].extend(t for t in loads[net] if t != source)
        for target in loads[net]:
            if target in fanin:
                fanin[target].extend(sources)

    # Cells nearest the registers first
    pending = {i: sum(1 for t in fanout[i] if t in fanout) for i in anonymous}
    users = collections.defaultdict(list)
    for i in anonymous:
        for t in fanout[i]:
            if t in fanout:
                users[t].append(i)
    order = [i for i in anonymous if pending[i] == 0]
    for i in order:
        for source in users[i]:
            pending[source] -= 1
            if pending[source] == 0:
                order.append(source)
    if len(order) != len(anonymous):
        fail("combinational loop among unnamed cells")

    def majority(neighbours):
        votes = collections.Counter(unit[n] for n in neighbours if unit.get(n))
        if not votes:
            return None
        return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]

    for i in order:
        unit[i] = majority(fanout[i])
    for i in reversed(order):
        if unit[i] is None:
            unit[i] = majority(fanin[i])
    return unit


def main():
    if len(sys.argv) != 2:
        fail("usage: python3 runs/cell_counts.py NETLIST")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    module, cells = read_netlist(sys.argv[1])
    instances = read_instances(root, module)
    unit = attribute(cells, instances, module)

    rows = collections.OrderedDict()
    for index, (kind, name, pins) in enumerate(cells):
        if not STANDARD_CELL.search(kind):
            continue
        row = rows.setdefault(unit[index] or ("\\-", module), collections.Counter())
        row["cells"] += 1
        if kind.startswith("BUF"):
            row["buffers"] += 1
        elif kind.startswith("TIE"):
            row["ties"] += 1
        else:
            row["logic"] += 1
            if kind.startswith(("DFF", "SDF")):
                row["registers"] += 1
            elif kind.startswith("INV"):
                row["inverters"] += 1

    total = sum((row for row in rows.values()), collections.Counter())
    if not total["cells"]:
        fail(f"{sys.argv[1]}: no standard cells")

    def number(value):
        return f"{value:,}"

    columns = ["registers", "inverters", "logic", "buffers", "ties", "cells"]
    table = []
    for (path, kind), row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        path = path if path == "\\-" else f"``{path}``"
        share = f"{100 * row['cells'] / total['cells']:.1f}%"
        table.append([f"``{kind}``", path] + [number(row[c]) for c in columns] + [share])
    table.append(["total", ""] + [number(total[c]) for c in columns] + ["100.0%"])

    header = ["unit", "instance"] + columns + ["share"]
    widths = [max(len(r[c]) for r in table + [header]) for c in range(len(header))]
    rule = " ".join("=" * w for w in widths)

    def line(fields):
        return " ".join(f.ljust(w) for f, w in zip(fields, widths)).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for fields in table:
        print(line(fields))
    print(rule)


if __name__ == "__main__":
    main()
