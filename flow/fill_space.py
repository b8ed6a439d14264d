# ============================================================================
# fill_space.py : fill shapes closer to other fill than the fill space rule
# ============================================================================

import klayout.db as db


def close_fill(top, layer_index, space):
    """Fill shapes on one layer that lie closer than space (in database
    units) to another fill shape, corner to corner included, as a Region.
    Each shape is taken as drawn, so shapes that touch count as well."""
    fill = db.Region(top.begin_shapes_rec(layer_index))
    fill.merged_semantics = False
    pairs = fill.space_check(space, metrics=db.Region.Euclidian,
                             zero_distance_mode=db.Region.AlwaysIncludeZeroDistance)
    return fill.interacting(pairs.polygons(1))


def remove_close_fill(top, layer_index, fill_cells, space):
    """Deletes every element of a fill cell's instance whose shape lies
    closer than space to other fill on layer_index, and returns how many it
    deleted. Each fill cell holds one box on that layer. An array that
    holds such an element is replaced by single instances of the others."""
    near = close_fill(top, layer_index, space)
    if near.is_empty():
        return 0
    layout = top.layout()
    fill_indices = {cell.cell_index() for cell in fill_cells}

    # The instances are collected first, since every change to the cell's
    # instances would sort them again for the next query.
    hits = {}
    for polygon in near.each():
        box = polygon.bbox()
        for inst in top.each_overlapping_inst(box):
            if inst.cell_index in fill_indices:
                key = (inst.cell_index, str(inst.cell_inst))
                hits.setdefault(key, (inst, []))[1].append(box)

    deleted = 0
    layout.start_changes()
    for inst, boxes in hits.values():
        cell_index = inst.cell_index
        cell_box = layout.cell(cell_index).bbox()
        keep = []
        for trans in inst.cell_inst.each_trans():
            center = cell_box.transformed(trans).center()
            if any(box.contains(center) for box in boxes):
                deleted += 1
            else:
                keep.append(trans)
        inst.delete()
        for trans in keep:
            top.insert(db.CellInstArray(cell_index, trans))
    layout.end_changes()
    return deleted
