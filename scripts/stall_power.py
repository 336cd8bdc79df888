#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stall_power.py    Stalled and bubble power against full load
# ------------------------------------------------------------------------------

import sys

LIMIT_PCT = 18.0


def cell_power(path):
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] == "standard_cell_power_mw":
                return float(words[1])
    sys.exit(f"no standard-cell power in {path}")


if len(sys.argv) != 4:
    sys.exit("usage: stall_power.py FULL.power STALLED.power BUBBLE.power")
full, stalled, bubble = (cell_power(path) for path in sys.argv[1:])
if full <= 0.0:
    sys.exit(f"full-load power {full} mW is not positive")

# ---- Ratios -------------------------------------------------------------------

print(f"{'window':<10} {'power_mw':>9} {'of_full':>8}")
print(f"{'full load':<10} {full:9.4f} {100.0:7.1f}%")
failed = False
for name, power in (("stall", stalled), ("bubble", bubble)):
    share = 100.0 * power / full
    print(f"{name:<10} {power:9.4f} {share:7.1f}%")
    print(f"{name}_power_pct {share:.1f}")
    if share > LIMIT_PCT:
        print(f"FAIL {name} power {share:.1f}% of full load exceeds {LIMIT_PCT:.0f}%")
        failed = True

sys.exit(1 if failed else 0)
