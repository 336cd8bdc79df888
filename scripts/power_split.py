# ------------------------------------------------------------------------------
# power_split.py    Standard-cell power by cell class and by unit
# ------------------------------------------------------------------------------

# python3 scripts/power_split.py INSTANCES.tsv NETLIST.v LEF...
#
# The power of each instance is the sign-off's, from the full-load window of
# the workload run. Registers, clock gates and the spares are given to a unit
# by their names. The logic and the repair buffers have flat names, so each
# goes to the unit of the first register found behind it, searching backward
# from every register's inputs through the logic. The clock tree is a unit
# of its own.

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

UNITS = [
    (r"lane\[\d+\]\.", "lanes"),
    (r"broadcast\.", "broadcast"),
    (r"weights\.", "weight unpacker"),
    (r"activations\.", "activation buffer"),
    (r"drain\.", "result drain"),
    (r"control\.|reset_", "sequencer and reset"),
    (r"spare_", "spare cells"),
    (r"clkbuf_|clkload", "clock tree"),
]


def cell_class(cell, name):
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock buffers and inverters"
    if cell.startswith(("BUF", "INV", "HB")):
        return "other buffers and inverters"
    return "combinational logic"


def unit_by_name(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_areas(lefs):
    areas = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
    return instances


def main(tsv, netlist, lefs):
    areas = read_areas(lefs)
    instances = read_netlist(netlist)
    power = {}
    for line in open(tsv).readlines()[1:]:
        name, cell, _, _, _, total = line.rstrip("\n").split("\t")
        power[name] = (cell, float(total))
    missing = [name for name, (cell, _) in power.items() if cell_class(cell, name) and name not in instances]
    if missing:
        raise SystemExit(f"{len(missing)} instances of the power report are not in the netlist, such as {missing[0]}")

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # Backward search from each named register's inputs
    unit = {name: unit_by_name(name) for name in instances}
    frontier = [name for name, (cell, _) in instances.items()
                if unit[name] and cell_class(cell, name) in ("flip-flops", "clock gates", "macros")]
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name][1].items():
                if pin in OUTPUT_PINS or net not in driver:
                    continue
                source = driver[net]
                source_cell = instances[source][0]
                if unit[source] is None and cell_class(source_cell, source) not in ("flip-flops", "clock gates", "macros"):
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    by_class = defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, watts) in power.items():
        kind = cell_class(cell, name)
        if kind in (None, "macros"):
            continue
        for table, key in ((by_class, kind), (by_unit, unit[name] or "other")):
            table[key][0] += 1
            table[key][1] += areas.get(cell, 0.0)
            table[key][2] += watts * 1e3

    for title, table in (("class", by_class), ("unit", by_unit)):
        print(f"{title:32} {'cells':>7} {'area um2':>9} {'power mW':>9}")
        for key, (cells, area, milliwatts) in sorted(table.items(), key=lambda item: -item[1][2]):
            print(f"{key:32} {cells:7d} {area:9.0f} {milliwatts:9.2f}")
        cells, area, milliwatts = (sum(row[i] for row in table.values()) for i in range(3))
        print(f"{'standard cells':32} {cells:7d} {area:9.0f} {milliwatts:9.2f}")
        print()


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: power_split.py INSTANCES.tsv NETLIST.v LEF...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
