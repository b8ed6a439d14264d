#!/usr/bin/env python3
# ============================================================================
# test_fill_space.py : the fill space repair must find and take out close fill
# ============================================================================
import os
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from fill_space import close_fill, remove_close_fill  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "fill", "close_fill.txt")
SPACE_UM = 0.42
LAYER = (10, 22)


def read_case(layout, top, cell):
    """Places the case's instances and returns the element boxes that must
    stay and those that must go."""
    keep, remove = set(), set()
    um = lambda value: int(round(float(value) / layout.dbu))  # noqa: E731
    for line in open(CASE):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        name, x, y = words[0], um(words[1]), um(words[2])
        if words[3].isdigit():
            columns, rows, pitch_x, pitch_y = int(words[3]), int(words[4]), um(words[5]), um(words[6])
            verdict = words[7:]
        else:
            columns, rows, pitch_x, pitch_y = 1, 1, 0, 0
            verdict = words[3:]
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y), db.Vector(pitch_x, 0),
                                    db.Vector(0, pitch_y), columns, rows))
        removed = {tuple(int(v) for v in item.split(",")) for item in verdict[2:]}
        for column in range(columns):
            for row in range(rows):
                box = cell.bbox().moved(x + column * pitch_x, y + row * pitch_y)
                gone = verdict[0] == "remove" or (column, row) in removed
                (remove if gone else keep).add((name, box.left, box.bottom))
    return keep, remove


def boxes(layout, top, index):
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = False
    return {(polygon.bbox().left, polygon.bbox().bottom) for polygon in region.each()}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    index = layout.layer(*LAYER)
    cell = layout.create_cell("fill_1x1")
    cell.shapes(index).insert(db.Box(0, 0, 1000, 1000))
    keep, remove = read_case(layout, top, cell)
    space = int(round(SPACE_UM / layout.dbu))
    failures = []

    found = close_fill(top, index, space)
    found_boxes = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in found.each()}
    want = {(x, y) for _, x, y in remove}
    if found_boxes != want:
        failures.append(f"check found {sorted(found_boxes)}, expected {sorted(want)}")

    deleted = remove_close_fill(top, index, [cell], space)
    if deleted != len(remove):
        failures.append(f"repair deleted {deleted} shapes, expected {len(remove)}")
    left = close_fill(top, index, space).count()
    if left:
        failures.append(f"{left} close shapes left after the repair")
    after = boxes(layout, top, index)
    if after != {(x, y) for _, x, y in keep}:
        failures.append(f"shapes after the repair {sorted(after)}, expected {sorted((x, y) for _, x, y in keep)}")
    # A clean layout: the repair changes nothing.
    if remove_close_fill(top, index, [cell], space) != 0:
        failures.append("a second repair deleted shapes")

    for failure in failures:
        print(f"FAIL fill space: {failure}")
    if failures:
        return 1
    print(f"PASS fill space: {len(remove)} close shapes of {len(keep) + len(remove)} found and removed, "
          f"{len(keep)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
