# ------------------------------------------------------------------------------
# drc_plan.py    Seeds of further DRC draws that reach the windows not yet reached
# ------------------------------------------------------------------------------

# Usage: drc_plan.py LISTING [REACHED_WINDOW ...]
#
# LISTING holds the lines of scripts/drc_screen.sh; the windows already
# reached (by finished draws, as scripts/drc_windows.py lists them) are given
# as column,line. Seeds are chosen greedily, each reaching the most windows
# not yet reached, until every window that some screened seed draws is
# covered. The windows that no screened seed draws are printed apart.

import sys

COLUMNS, LINES, DRAWN = 13, 16, 42


def main(listing, reached):
    screened = {}
    for line in open(listing):
        parts = line.split()
        if len(parts) > 2 and parts[1] == str(DRAWN):
            screened[parts[0]] = set(parts[2:])
    every = {f"{column},{line}" for column in range(COLUMNS) for line in range(LINES)}
    drawn = set().union(*screened.values()) if screened else set()
    print(f"{len(screened)} seeds screened; with the {len(reached)} windows reached, "
          f"{len((drawn | reached) & every)} of {len(every)} can be reached")
    print("drawn by no screened seed: " + " ".join(sorted(every - drawn - reached)))
    todo = (every - reached) & drawn
    chosen = []
    while todo:
        best = max(screened, key=lambda seed: (len(screened[seed] & todo), -int(seed)))
        chosen.append(best)
        todo -= screened[best]
    print("seeds: " + " ".join(chosen))
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("give the screening listing and the windows already reached")
    sys.exit(main(sys.argv[1], set(sys.argv[2:])))
