# ------------------------------------------------------------------------------
# gds_changed_windows.py    DRC windows that differ between two layouts
# ------------------------------------------------------------------------------

# A metal-only change leaves every cell where it was, so the two GDS files
# can differ only in the routing: the top cell's own shapes and its via
# cells. Those are compared layer by layer, and every DRC window within
# HALO_UM of a difference is listed. A window that no difference comes near
# holds the same shapes in both layouts, so a DRC draw of the one checks the
# other there as well.
#
# With --flat, the layouts may place different cells: every shape of every
# layer, the cells' own included, is flattened and compared, so that a window
# is left out only where both layouts draw exactly the same shapes near it.

import math
import sys

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 1.0


def top_of(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def is_via(name):
    return name.startswith("VIA_")


def instances(cell):
    found = []
    for instance in cell.each_inst():
        if not is_via(instance.cell.name):
            found.append((instance.cell.name, str(instance.trans)))
    return sorted(found)


def routing(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                           if cell.cell_index() != top.cell_index() and not is_via(cell.name)])
    return db.Region(shapes)


def flat(layout, top, index):
    return db.Region(top.begin_shapes_rec(index))


def main(before_path, after_path, whole=False):
    before, before_top = top_of(before_path)
    after, after_top = top_of(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit("the layouts have different database units")
    if not whole and instances(before_top) != instances(after_top):
        raise SystemExit("the layouts place different cells, so the change is not metal-only (see --flat)")
    shapes_of = flat if whole else routing

    box = before_top.dbbox()
    if box != after_top.dbbox():
        raise SystemExit("the layouts have different outlines")
    columns = math.ceil(box.width() / WINDOW_UM)
    lines = math.ceil(box.height() / WINDOW_UM)
    width = box.width() / columns
    height = box.height() / lines

    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = None

    changed = set()
    differing = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else shapes_of(layout, top, index))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        differing.append(f"{layer}/{datatype}")
        for polygon in difference.each():
            shape = polygon.bbox().to_dtype(before.dbu).enlarged(HALO_UM, HALO_UM)
            first_column = max(0, int((shape.left - box.left) // width))
            last_column = min(columns - 1, int((shape.right - box.left) // width))
            first_line = max(0, int((shape.bottom - box.bottom) // height))
            last_line = min(lines - 1, int((shape.top - box.bottom) // height))
            for column in range(first_column, last_column + 1):
                for line in range(first_line, last_line + 1):
                    changed.add((column, line))

    print("layers that differ: " + (" ".join(differing) if differing else "none"))
    print(f"{len(changed)} of {columns * lines} windows within {HALO_UM} um of a difference")
    print("changed windows: " + " ".join(f"{column},{line}" for column, line in sorted(changed)))
    return 0


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--flat"]
    if len(arguments) != 2:
        raise SystemExit("give the GDS before and after the change, and --flat for layouts that place different cells")
    sys.exit(main(arguments[0], arguments[1], "--flat" in sys.argv[1:]))
