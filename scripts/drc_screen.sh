#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# drc_screen.sh    Windows that the sign-off's DRC draw of each seed would check
# ------------------------------------------------------------------------------

# Usage, from the project's root:
#   scripts/drc_screen.sh CONFIG LISTING SEED...
#
# The sign-off's DRC draw checks 42 of the die's 208 windows, chosen by the
# seed and favouring windows with more signal wires, so that a window over
# an SRAM is drawn by about one seed in a hundred. For each seed this starts
# `signoff run CONFIG --only drc --seed SEED`, stops it once the 42 window
# GDS files are written, lists their windows with scripts/drc_windows.py,
# and appends a line "SEED COUNT WINDOW..." to LISTING (COUNT is the number
# of window files read; a line with FAULT is a seed whose windows could not
# be read). It judges nothing: a window counts as checked only in a full
# draw that ran to its verdict (scripts/drc_plan.py chooses the seeds).

set -u
config=$1; listing=$2; shift 2
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for seed in "$@"; do
    out=$work/seed_$seed
    setsid signoff run "$config" --only drc --seed "$seed" --out "$out" -j 1 > "$out.log" 2>&1 &
    pid=$!
    while kill -0 $pid 2>/dev/null; do
        if [ -f "$out/drc/window41.gds" ]; then sleep 3; break; fi
        sleep 2
    done
    kill -- -$pid 2>/dev/null
    wait $pid 2>/dev/null
    /opt/eda/bin/python3 - "$root/scripts" "$out/drc" "$seed" >> "$listing" <<'PY'
import sys
from pathlib import Path
sys.path.insert(0, sys.argv[1])
import drc_windows
folder, seed = Path(sys.argv[2]), sys.argv[3]
files = sorted(folder.glob("window*.gds"))
try:
    tiles = sorted(f"{column},{line}" for (column, line), _, _ in map(drc_windows.window_of, files))
except Exception as error:
    print(f"{seed} FAULT {str(error).splitlines()[0][:80]}")
else:
    print(seed, len(files), " ".join(tiles))
PY
    rm -rf "$out" "$out.log"
done
