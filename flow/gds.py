# ============================================================================
# gds.py : GDS merge with cells, seal ring and density fill
# ============================================================================

import os
import re
import subprocess
import tempfile

import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_space import close_fill, remove_close_fill  # noqa: E402

# ---------------------------------------------------------------- inputs
# Given by -rd on KLayout's command line. The seal ring needs the kit's
# PCell library, which KLayout loads with the technology sg13g2.
DEF_FILE = def_file
OUT_FILE = out_file
LEF_FILES = lef_files.split()
GDS_FILES = gds_files.split()
MAP_FILE = map_file
SEAL_SCRIPT = os.path.join(os.environ["KLAYOUT_PATH"], "tech", "scripts", "sealring.py")

# On a base with spare cells, front-end fill keeps clear of cell, macro and
# pad outlines alone. The DEF reader places the routing's vias as cells, so
# around them a metal-only change would move Activ and GatPoly fill.
FRONT_FILL = globals().get("front_fill", "instances")
if FRONT_FILL not in ("instances", "outlines"):
    raise RuntimeError(f"front_fill must be instances or outlines, not {FRONT_FILL}")

# Die edge to the first fill: the seal ring and its own spacing.
SEAL_ROOM = 70.0

# ---------------------------------------------------------------- fill rules
# Sizes and spacings in um, from the kit's fill rules (MFil, TM1Fil,
# TM2Fil, AFil, GFil). Every fill shape lies on datatype 22 of its layer.
# Metal gets large squares first, then bars along the layer's routing
# direction and small squares between the routes, since the routed layers
# alone stay below the 35% floor. A layer takes no further pass once it
# reaches 45%, well clear of the 60% ceiling.
METAL_FILL = {
    # layer: (GDS number, routing direction, [(width, length, space to fill and drawn metal), ...])
    "Metal1": (8, "x", [(3.0, 3.0, 1.0), (1.0, 4.0, 0.45), (1.0, 1.0, 0.45)]),
    "Metal2": (10, "y", [(3.0, 3.0, 1.0), (1.0, 4.0, 0.45), (1.0, 1.0, 0.45)]),
    "Metal3": (30, "x", [(3.0, 3.0, 1.0), (1.0, 4.0, 0.45), (1.0, 1.0, 0.45)]),
    "Metal4": (50, "y", [(3.0, 3.0, 1.0), (1.0, 4.0, 0.45), (1.0, 1.0, 0.45)]),
    "Metal5": (67, "x", [(3.0, 3.0, 1.0), (1.0, 4.0, 0.45), (1.0, 1.0, 0.45)]),
    "TopMetal1": (126, "y", [(7.0, 7.0, 3.0)]),
    "TopMetal2": (134, "x", [(7.0, 7.0, 3.0)]),
}
# Least space between two fill shapes of a layer (MFil.b, TM1Fil.b, TM2Fil.b).
FILL_SPACE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42,
              "TopMetal1": 3.0, "TopMetal2": 3.0}
METAL_TARGET = 0.45
PAD_EXIT = 10.0
NOFILL_DATATYPE = 23
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22

# Front-end fill follows the kit's pattern: an Activ tile with a GatPoly
# tile across it, ending 0.2 um beyond it on both sides. Both layers are
# short of their density floors (35% and 15%) without it, and it can go
# only where no cell stands.
ACTIV = 1
GATPOLY = 5
FRONT_PITCH = 6.0
ACTIV_TILE = (0.2, 0.0, 4.8, 5.0)
POLY_TILE = (0.0, 0.7, 5.0, 4.3)
CELL_CLEARANCE = 1.2

# ---------------------------------------------------------------- routed design
def read_die(path):
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                return [v / units for v in numbers[:4]]
    raise RuntimeError(f"no DIEAREA in {path}")


die = read_die(DEF_FILE)
print(f"GDS die {die}")

macro_layouts = []
for path in GDS_FILES:
    cell_layout = db.Layout()
    cell_layout.read(path)
    macro_layouts.append(cell_layout)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = MAP_FILE
config.lef_files = LEF_FILES
config.read_lef_with_def = False
config.macro_layouts = macro_layouts
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.read(DEF_FILE, options)
top = layout.top_cell()
dbu = layout.dbu
print(f"GDS top cell {top.name}, {top.child_instances()} instances")

# Every placed cell must come from a layout file, never from its LEF.
known = set()
for cell_layout in macro_layouts:
    known.update(cell.name for cell in cell_layout.each_cell())
placed = {inst.cell.name for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")}
missing = sorted(placed - known)
if missing:
    raise RuntimeError(f"no layout for cells: {' '.join(missing)}")

def um_box(x0, y0, x1, y1):
    return db.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))

# ---------------------------------------------------------------- seal ring
width = die[2] - die[0]
height = die[3] - die[1]
# The script's width comes out along y and its height along x, so the
# die's sides are passed crosswise.
with tempfile.TemporaryDirectory() as scratch:
    seal_file = os.path.join(scratch, "sealring.gds")
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", SEAL_SCRIPT,
                    "-rd", f"width={height}", "-rd", f"height={width}",
                    "-rd", f"output={seal_file}"], check=True)
    seal_layout = db.Layout()
    seal_layout.read(seal_file)

seal_top = seal_layout.top_cell()
seal_cell = layout.create_cell("flcs_sealring")
seal_cell.copy_tree(seal_top)
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans(int(round(die[0] / dbu)), int(round(die[1] / dbu)))))
seal_box = seal_cell.dbbox()
if abs(seal_box.width() - width) > 0.01 or abs(seal_box.height() - height) > 0.01:
    raise RuntimeError(f"seal ring {seal_box} does not match the die {die}")

# ---------------------------------------------------------------- fill area
inner = db.Region(um_box(die[0] + SEAL_ROOM, die[1] + SEAL_ROOM, die[2] - SEAL_ROOM, die[3] - SEAL_ROOM))

# Outlines of placed cells, by kind. Front-end fill stays out of every
# cell, and no fill enters a pad.
core_cells = db.Region()
macro_cells = db.Region()
pad_cells = db.Region()
ring_cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if inst.cell.cell_index() == seal_cell.cell_index():
        continue
    if FRONT_FILL == "outlines" and name.startswith("VIA_"):
        continue
    if name.startswith("RM_IHPSG13"):
        macro_cells.insert(inst.bbox())
    elif name.startswith("sg13g2_IOPad") or "bondpad" in name:
        pad_cells.insert(inst.bbox())
    elif name.startswith("sg13g2_Filler") or name.startswith("sg13g2_Corner"):
        ring_cells.insert(inst.bbox())
    else:
        core_cells.insert(inst.bbox())
for region in (core_cells, macro_cells, pad_cells, ring_cells):
    region.merge()


def drawn(layer_number, datatypes=(0, 2, FILL_DATATYPE)):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer_number, box in shapes:
        cell.shapes(layout.layer(layer_number, FILL_DATATYPE)).insert(box)
    return cell


# Each polygon of the region gets its own grid origin, so fill reaches
# into narrow channels between routes. The origins are then snapped to the
# kit's 5 nm drawing grid, which the clearances' 50 nm allowance covers.
GRID = 5


def snap(value):
    return GRID * int(round(value / GRID))


def fill(region, cell, pitch_x, pitch_y):
    step_x = db.Vector(int(round(pitch_x / dbu)), 0)
    step_y = db.Vector(0, int(round(pitch_y / dbu)))
    top.fill_region(region, cell.cell_index(), cell.bbox(), step_x, step_y,
                    None, None, db.Vector(0, 0), None, db.Box())
    for inst in list(top.each_inst()):
        if inst.cell_index != cell.cell_index():
            continue
        array = inst.cell_inst
        shift = db.Vector(snap(array.trans.disp.x), snap(array.trans.disp.y)) - array.trans.disp
        if shift.x or shift.y:
            inst.transform(db.Trans(shift))

# ---------------------------------------------------------------- metal fill
# Metal fill may cross the SRAMs and the pad ring's fillers and corners,
# clear of their own metal, but never a pad or bond pad. The keep-out is
# filled like the rest of the die, because its 800 um density windows
# fail without it. The monitor that takes its place later replaces that
# fill. The outer 10 um of the pad ring stay free, where fill would read
# as metal leaving the bond pads (Pad.fR).
die_area = width * height
ring_box = ring_cells.bbox()
pad_exit = db.Region(ring_box) - db.Region(ring_box.enlarged(-int(round(PAD_EXIT / dbu)), -int(round(PAD_EXIT / dbu))))
for name, (number, direction, passes) in METAL_FILL.items():
    blocked = pad_cells + pad_exit + drawn(number, (NOFILL_DATATYPE,)) + drawn(NO_METAL_FILL[0], (NO_METAL_FILL[1],))
    routed = drawn(number, (0, 2))
    cells = []
    for fill_width, fill_length, space in passes:
        metal = routed + drawn(number, (FILL_DATATYPE,))
        metal.merge()
        density = metal.area() * dbu * dbu / die_area
        if density >= METAL_TARGET:
            break
        # Sizing snaps 45-degree edges to the grid, so the clearance gets
        # 50 nm more than the rule.
        margin = int(round((space + 0.05) / dbu))
        area = inner - metal.sized(margin) - blocked.sized(margin)
        area.merge()
        size_x, size_y = (fill_length, fill_width) if direction == "x" else (fill_width, fill_length)
        cell = fill_cell(f"flcs_fill_{name}_{size_x:g}x{size_y:g}", [(number, um_box(0.0, 0.0, size_x, size_y))])
        fill(area, cell, size_x + space, size_y + space)
        cells.append(cell)
        print(f"GDS fill {name} {size_x:g} x {size_y:g} um: {area.area() * dbu * dbu / 1e6:.3f} mm2 open, "
              f"{100 * density:.1f}% before")
    # Neighbouring pieces of the open area can meet at a corner or lie
    # closer than the fill space, and each is filled from its own origin,
    # so fill of two pieces can come closer than the rule. Those shapes
    # are taken out.
    fill_index = layout.layer(number, FILL_DATATYPE)
    space = int(round(FILL_SPACE[name] / dbu))
    removed = remove_close_fill(top, fill_index, cells, space)
    left = close_fill(top, fill_index, space).count()
    print(f"GDS fill {name}: {removed} shapes closer than {FILL_SPACE[name]:g} um to other fill removed, {left} left")
    if left:
        raise RuntimeError(f"{left} {name} fill shapes closer than {FILL_SPACE[name]:g} um to other fill")
    metal = routed + drawn(number, (FILL_DATATYPE,))
    print(f"GDS density {name}: {100 * metal.merged().area() * dbu * dbu / die_area:.1f}%")

# ---------------------------------------------------------------- front-end fill
clear = int(round(CELL_CLEARANCE / dbu))
area = inner - (core_cells + macro_cells + pad_cells + ring_cells).sized(clear)
area -= (drawn(ACTIV) + drawn(GATPOLY)).sized(clear)
area.merge()
cell = fill_cell("flcs_fill_ActGatP", [(ACTIV, um_box(*ACTIV_TILE)), (GATPOLY, um_box(*POLY_TILE))])
fill(area, cell, FRONT_PITCH, FRONT_PITCH)
print(f"GDS fill Activ and GatPoly: {area.area() * dbu * dbu / 1e6:.3f} mm2 open")

# ---------------------------------------------------------------- write
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(OUT_FILE, options)
print(f"GDS wrote {OUT_FILE}")
