#!/usr/bin/env python3
import re
import sys

import klayout.db as db

SITE_UM = 0.054
SITES_MOVED = 4
M3 = (30, 0)
LOGIC_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def move_cell(layout, top):
    """Moves the logic cell nearest the die's centre east by a few sites."""
    centre = top.bbox().center()
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if LOGIC_CELL.search(name) and not PHYSICAL_CELL.match(name):
            place = instance.bbox().center()
            candidates.append((place.distance(centre), name, place.x, place.y, instance))
    if not candidates:
        sys.exit("layer_edits: no standard cell instance in the top cell")
    _, name, x, y, instance = min(candidates, key=lambda item: item[:4])
    step = round(SITES_MOVED * SITE_UM / layout.dbu)
    instance.transform(db.Trans(db.Vector(step, 0)))

    layers = []
    for index in layout.layer_indexes():
        if not instance.cell.bbox(index).empty():
            info = layout.get_info(index)
            layers.append(f"{info.layer}/{info.datatype}")
    print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um east by {SITES_MOVED} sites")
    print(f"cell layers: {' '.join(layers)}")


def add_m3(layout, top):
    """Adds one M3 rectangle at the die's centre."""
    centre = top.bbox().center()
    index = layout.layer(*M3)
    width = round(0.018 / layout.dbu)
    length = round(1.0 / layout.dbu)
    top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + width, centre.y + length))
    print(f"added one M3 shape at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um")


def main(argv):
    edits = {"move_cell": move_cell, "add_m3": add_m3}
    if len(argv) != 4 or argv[1] not in edits:
        print(f"usage: layer_edits.py {'|'.join(edits)} IN.gds OUT.gds", file=sys.stderr)
        return 2
    layout = db.Layout()
    layout.read(argv[2])
    edits[argv[1]](layout, layout.top_cell())
    layout.write(argv[3])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
