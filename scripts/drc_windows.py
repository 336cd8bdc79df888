# ------------------------------------------------------------------------------
# drc_windows.py    DRC windows reached by sign-off draws
# ------------------------------------------------------------------------------

# Each draw's drc folder holds one GDS for each window that the deck ran on,
# with the shapes near the window kept whole. The window is the tile of the
# die's grid that holds most shape centres. The grid is that of the
# sign-off's DRC: the die cut into columns and lines of at most 10 um.
#
# A window GDS holds over 100,000 shapes, too many to visit one by one in
# Python for hundreds of draws. Its records are read with numpy instead, and
# a file of any other form than one flat cell of boundaries, or with a tie
# for the most centres, is counted shape by shape through KLayout.

import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
BOUNDARY = (235, 0)

# GDS records
HEADER, BGNLIB, LIBNAME, UNITS = 0x0002, 0x0102, 0x0206, 0x0305
BGNSTR, STRNAME, ENDSTR, ENDLIB = 0x0502, 0x0606, 0x0700, 0x0400
ELEMENT, LAYER, DATATYPE, XY, ENDEL = 0x0800, 0x0D02, 0x0E02, 0x1003, 0x1100
PROPATTR, PROPVALUE = 0x2B02, 0x2C06

units_cache = {}
slow_files = []


# ------------------------------------------------------------------------------
# Shapes by KLayout
# ------------------------------------------------------------------------------

def grid(layout):
    box = layout.top_cell().dbbox()
    columns = math.ceil(box.width() / WINDOW_UM)
    lines = math.ceil(box.height() / WINDOW_UM)
    return box, columns, lines


def window_by_shapes(path):
    layout = db.Layout()
    layout.read(str(path))
    box, columns, lines = grid(layout)
    counts = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            centre = shapes.shape().dbbox().transformed(shapes.dtrans()).center()
            column = min(columns - 1, int((centre.x - box.left) / (box.width() / columns)))
            line = min(lines - 1, int((centre.y - box.bottom) / (box.height() / lines)))
            counts[(column, line)] = counts.get((column, line), 0) + 1
            shapes.next()
    if not counts:
        raise ValueError(f"no shapes in {path}")
    return max(counts, key=counts.get), columns, lines


# ------------------------------------------------------------------------------
# Shapes from the GDS records
# ------------------------------------------------------------------------------

def database_unit(units, path):
    # Take the unit from KLayout itself, so that the products below round as they do there.
    if units not in units_cache:
        layout = db.Layout()
        layout.read(str(path))
        units_cache[units] = layout.dbu
    return units_cache[units]


def read_boundaries(path):
    """Layer, datatype and integer bbox of every element, or None for a file that is not one flat cell of boundaries."""
    data = path.read_bytes()
    if len(data) % 2:
        return None
    words = np.frombuffer(data, dtype=">u2")

    # library and structure header
    position, units, structures = 0, None, 0
    while position + 4 <= len(data):
        length, kind = int(words[position // 2]), int(words[position // 2 + 1])
        if kind == ELEMENT:
            break
        if length < 4 or kind not in (HEADER, BGNLIB, LIBNAME, UNITS, BGNSTR, STRNAME):
            return None
        if kind == UNITS:
            units = data[position + 4:position + length]
        structures += kind == BGNSTR
        position += length
    if units is None or structures != 1 or position + 4 > len(data):
        return None
    first = position // 2

    # candidate elements: BOUNDARY, LAYER, DATATYPE, XY
    starts = np.flatnonzero((words[first:-9] == 4) & (words[first + 1:-8] == ELEMENT)) + first
    pattern = ((1, ELEMENT), (2, 6), (3, LAYER), (5, 6), (6, DATATYPE), (9, XY))
    for offset, value in pattern:
        starts = starts[words[starts + offset] == value]
    if len(starts) == 0:
        return None
    lengths = words[starts + 8].astype(np.int64)
    if np.any((lengths - 4) % 8) or np.any(lengths < 4 + 8 * 4):
        return None
    after = starts + 8 + lengths // 2
    if after[-1] + 2 > len(words):
        return None

    # element ends, past any property records
    position = after.copy()
    walking = np.arange(len(after))
    while len(walking):
        if np.any(position[walking] + 2 > len(words)):
            return None
        kind = words[position[walking] + 1]
        walking = walking[(kind == PROPATTR) | (kind == PROPVALUE)]
        step = words[position[walking]].astype(np.int64) // 2
        if np.any(step < 2):
            return None
        position[walking] += step
    if np.any(position + 2 > len(words)) or not np.all((words[position] == 4) & (words[position + 1] == ENDEL)):
        return None
    ends = position + 2

    # Every element must start where the last one ended, or a match inside some XY data was taken for one.
    if starts[0] != first or np.any(starts[1:] != ends[:-1]):
        return None
    tail = data[2 * int(ends[-1]):]
    if tail[:8] != bytes((0, 4, 7, 0, 0, 4, 4, 0)) or tail[8:].strip(b"\0"):
        return None

    # bbox of each XY list
    values = (lengths - 4) // 4
    offsets = np.concatenate(([0], np.cumsum(values)[:-1]))
    index = 2 * np.arange(values.sum()) + np.repeat(starts + 10 - 2 * offsets, values)
    coordinates = ((words[index].astype(np.uint32) << 16) | words[index + 1]).view(np.int32).astype(np.int64)
    x, y, points = coordinates[0::2], coordinates[1::2], offsets // 2
    boxes = np.stack([np.minimum.reduceat(x, points), np.minimum.reduceat(y, points),
                      np.maximum.reduceat(x, points), np.maximum.reduceat(y, points)], axis=1)

    # A polygon of no area may lose points when KLayout reads it, and its bbox with them.
    if np.any(boxes[:, 2] <= boxes[:, 0]) or np.any(boxes[:, 3] <= boxes[:, 1]):
        return None
    layers = words[starts + 4].astype(np.int64), words[starts + 7].astype(np.int64)
    return units, layers, boxes


def tiles_of_shapes(path):
    """Column and line of every shape's centre, and the grid's size, or None for a file that the records can't give."""
    read = read_boundaries(path)
    if read is None:
        return None
    units, (layer, datatype), boxes = read
    unit = database_unit(units, path)

    # Centres and tiles take the same floating-point steps as KLayout's DBox and the
    # shape-by-shape count, so that a centre on a tile edge falls on the same side.
    (left, bottom), (right, top) = boxes.min(axis=0)[:2] * unit, boxes.max(axis=0)[2:] * unit
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    shapes = boxes[(layer != BOUNDARY[0]) | (datatype != BOUNDARY[1])] * unit
    centre_x = shapes[:, 0] + (shapes[:, 2] - shapes[:, 0]) / 2
    centre_y = shapes[:, 1] + (shapes[:, 3] - shapes[:, 1]) / 2
    column = np.minimum(columns - 1, np.trunc((centre_x - left) / ((right - left) / columns)).astype(np.int64))
    line = np.minimum(lines - 1, np.trunc((centre_y - bottom) / ((top - bottom) / lines)).astype(np.int64))
    return column, line, columns, lines


def window_of(path):
    tiles = tiles_of_shapes(path)
    if tiles is None:
        slow_files.append(path)
        return window_by_shapes(path)
    column, line, columns, lines = tiles
    if len(column) == 0:
        raise ValueError(f"no shapes in {path}")

    # Shapes off the die's left or lower edge give negative tiles, as they do shape by shape.
    first_column, first_line = int(column.min()), int(line.min())
    span = lines - first_line
    counts = np.bincount((column - first_column) * span + line - first_line)
    most = np.flatnonzero(counts == counts.max())

    # A tie goes to the tile counted first, which only the shape-by-shape order gives.
    if len(most) > 1:
        slow_files.append(path)
        return window_by_shapes(path)
    column, line = divmod(int(most[0]), span)
    return (column + first_column, line + first_line), columns, lines


# ------------------------------------------------------------------------------
# Draws
# ------------------------------------------------------------------------------

def listing(folder):
    """(verdict, markers, tiles, grid, fault) of one draw folder; fault is None for a clean draw."""
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        return None, None, set(), None, f"no readable report.json ({error.__class__.__name__})"
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        return None, None, set(), None, "no drc check in the report"
    status = drc.get("status")
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    windows = sorted((folder / "drc").glob("window*.gds"))
    if not windows:
        return status, markers, set(), None, "no window GDS"

    tiles, size = set(), None
    for path in windows:
        try:
            tile, columns, lines = window_of(path)
        except (OSError, RuntimeError, ValueError) as error:
            return status, markers, set(), size, f"{path.name} unreadable ({str(error).splitlines()[0][:80]})"
        if size not in (None, (columns, lines)):
            return status, markers, tiles, size, f"{path.name} has a {columns} by {lines} grid, others {size[0]} by {size[1]}"
        tiles.add(tile)
        size = (columns, lines)

    # The note gives the window count, so a draw stopped while cutting them is seen.
    ran = [re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    ran = [(int(found[1]), int(found[2])) for found in ran if found]
    expected = ran[0] if ran else (size[0] * size[1],) * 2
    if (len(windows), size[0] * size[1]) != expected:
        return status, markers, tiles, size, f"{len(windows)} window GDS of {size[0] * size[1]}, the report says {expected[0]} of {expected[1]}"
    if status != "pass" or markers != 0:
        return status, markers, tiles, size, f"drc {status} with {markers} markers"
    return status, markers, tiles, size, None


def main(folders):
    reached, size, clean, faults = {}, None, 0, []
    for folder in map(Path, folders):
        status, markers, tiles, grid_size, fault = listing(folder)
        if tiles:
            print(f"draw {folder.name:>8}  {status or '-':4}  markers {markers if markers is not None else '-':>3}  "
                  f"windows {len(tiles):3}  " + " ".join(f"{column},{line}" for column, line in sorted(tiles)))
        if fault:
            print(f"draw {folder.name:>8}  FAULT  {fault}")
            faults.append(folder.name)
            continue
        if size not in (None, grid_size):
            print(f"draw {folder.name:>8}  FAULT  a {grid_size[0]} by {grid_size[1]} grid, others {size[0]} by {size[1]}")
            faults.append(folder.name)
            continue
        size = grid_size
        clean += 1
        for tile in tiles:
            reached.setdefault(tile, []).append(folder.name)

    if size is None:
        print("no clean draw listed")
        return 1
    columns, lines = size
    missing = [(column, line) for line in range(lines) for column in range(columns) if (column, line) not in reached]
    print(f"{len(reached)} of {columns * lines} windows reached by {clean} draws")
    print("never reached: " + (" ".join(f"{column},{line}" for column, line in missing) if missing else "none"))

    # Windows of a faulty draw are not counted as reached.
    if faults:
        print(f"{len(faults)} draws not counted: " + " ".join(faults))
    if slow_files:
        print(f"{len(slow_files)} window GDS counted shape by shape", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
