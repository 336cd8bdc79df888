# ------------------------------------------------------------------------------
# clock_tree_leaves.py    Leaf clusters of the ungated clock tree
# ------------------------------------------------------------------------------

# python3 scripts/clock_tree_leaves.py NETLIST.v DEF
#
# The ungated tree runs from the clk port through clock buffers to the clock
# gates and to the registers that no gate drives. A leaf buffer is one that
# drives no further clock buffer. Cluster span is the half-perimeter of the
# box around a leaf buffer and its loads, from the DEF's placement.

import re
import statistics
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_BUFFER = ("BUF", "INV")
CLOCK_GATE = "ICG"


# ---- Netlist ------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    loads = defaultdict(list)
    output = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in instance.findall(body):
        if cell in ("input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if pin in OUTPUT_PINS:
                output[name] = net
            else:
                loads[net].append((cell, name, pin))
    return loads, output


# ---- Placement ----------------------------------------------------------------

def read_placement(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.compile(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    return {name.replace("\\", ""): (int(x) / units, int(y) / units)
            for name, x, y in place.findall(components)}


# ---- Tree ---------------------------------------------------------------------

def leaf_buffers(loads, output):
    leaves = []
    levels = Counter()
    stack = [("clk", 0)]
    while stack:
        net, level = stack.pop()
        for cell, name, pin in loads[net]:
            if not (cell.startswith(CLOCK_BUFFER) and pin == "A"):
                continue
            levels[level] += 1
            driven = loads[output[name]]
            if not any(c.startswith(CLOCK_BUFFER) for c, _, _ in driven):
                leaves.append((name, level, driven))
            stack.append((output[name], level + 1))
    return leaves, levels


def main():
    loads, output = read_netlist(sys.argv[1])
    place = read_placement(sys.argv[2])
    leaves, levels = leaf_buffers(loads, output)

    print(f"ungated tree: {sum(levels.values())} buffers, by level "
          + " ".join(f"{level}:{count}" for level, count in sorted(levels.items())))

    # Leaf clusters by their kind of load
    print(f"{'loads':<10} {'leaves':>7} {'sinks':>6} {'fanout 2-4':>11} {'median fanout':>14} {'median span um':>15}")
    for kind in ("gates", "registers"):
        spans = []
        fanouts = []
        for name, level, driven in leaves:
            sinks = [n for c, n, _ in driven if c.startswith(CLOCK_GATE) == (kind == "gates")]
            if not sinks:
                continue
            xs = [place[n][0] for n in sinks + [name]]
            ys = [place[n][1] for n in sinks + [name]]
            spans.append(max(xs) - min(xs) + max(ys) - min(ys))
            fanouts.append(len(sinks))
        if not fanouts:
            print(f"{kind:<10} {0:>7}")
            continue
        small = sum(1 for f in fanouts if 2 <= f <= 4)
        print(f"{kind:<10} {len(fanouts):>7} {sum(fanouts):>6} {small:>11} "
              f"{statistics.median(fanouts):>14.1f} {statistics.median(spans):>15.1f}")


if __name__ == "__main__":
    main()
