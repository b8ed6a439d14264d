#!/usr/bin/env python3
# ============================================================================
# mask_compare.py : base-layer masks of two GDS files, shape for shape
# ============================================================================
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ---------------------------------------------------------------- layers
# Layers that a metal-only change may alter, every datatype, by their
# SG13G2 stream numbers. All other layers are compared.
METAL_LAYERS = {
    "Metal1": 8,
    "Via1":   19,
    "Metal2": 10,
    "Via2":   29,
    "Metal3": 30,
    "Via3":   49,
    "Metal4": 50,
    "Via4":   66,
    "Metal5": 67,
}

TILE_UM = 250.0


def kit_layer_names(path):
    """Names of the kit's layer properties by (layer, datatype) and by layer."""
    by_pair, by_layer = {}, {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if not name or not source:
            continue
        pair = (int(source.group(1)), int(source.group(2)))
        by_pair.setdefault(pair, name)
        by_layer.setdefault(pair[0], name.split(".")[0])
    return by_pair, by_layer


def check_metal_table(by_pair):
    """Each metal layer of the table must be the kit's drawing layer of that name."""
    errors = []
    for name, number in METAL_LAYERS.items():
        if by_pair.get((number, 0)) != f"{name}.drawing":
            errors.append(f"{name} is not layer {number} in the kit's layer properties")
    return errors


# ---------------------------------------------------------------- counts
def placements(layout, top):
    """Number of flat placements of every cell under the top cell."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not count[index]:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def flat_counts(layout, top):
    """Flat shape and text counts of every (layer, datatype) under the top cell.

    Each cell's own shapes are counted once and scaled by its placements,
    to avoid flattening a full chip.
    """
    count = placements(layout, top)
    shapes, texts = collections.Counter(), collections.Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        pair = (info.layer, info.datatype)
        for cell_index, copies in count.items():
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            if copies and not cell_shapes.is_empty():
                shapes[pair] += copies * db.Region(cell_shapes).count()
                texts[pair] += copies * db.Texts(cell_shapes).count()
    return shapes, texts


def flat_texts(layout, top, layer_index):
    labels = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(layer_index)).each():
        labels[(text.string, text.x, text.y)] += 1
    return labels


# ---------------------------------------------------------------- XOR
def xor_regions(base, base_top, eco, eco_top, pairs, threads):
    """XOR of the merged shapes of each layer, tile by tile."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    for number, pair in enumerate(pairs):
        processor.input(f"base{number}", base_top.begin_shapes_rec(base.layer(*pair)))
        processor.input(f"eco{number}", eco_top.begin_shapes_rec(eco.layer(*pair)))
        results[pair] = db.Region()
        processor.output(f"xor{number}", results[pair])
        processor.queue(f"_output(xor{number}, base{number} ^ eco{number}, true)")
    processor.execute("base-layer XOR")
    return results


# ---------------------------------------------------------------- compare
class CompareError(Exception):
    pass


def read_gds(path, role):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{role} file {path} cannot be read ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise CompareError(f"{role} file {path} has {len(tops)} top cells ({names})")
    if tops[0].bbox().empty():
        raise CompareError(f"{role} file {path} has an empty top cell {tops[0].name}")
    return layout, tops[0]


def layer_label(pair, by_pair, by_layer):
    name = by_pair.get(pair) or by_layer.get(pair[0], "unnamed")
    return f"{name} {pair[0]}/{pair[1]}"


def compare(args, say):
    if not args.layer_names:
        raise CompareError("no layer properties, PDK_ROOT is not set and --layer-names is not given")
    if not os.path.isfile(args.layer_names):
        raise CompareError(f"no layer properties at {args.layer_names}")
    by_pair, by_layer = kit_layer_names(args.layer_names)
    errors = check_metal_table(by_pair)
    if errors:
        raise CompareError("; ".join(errors))

    base, base_top = read_gds(args.base, "base")
    eco, eco_top = read_gds(args.eco, "ECO")
    if base_top.name != eco_top.name:
        raise CompareError(f"top cells differ: {base_top.name} in base, {eco_top.name} in ECO")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.dbu} um in base, {eco.dbu} um in ECO")

    base_shapes, base_texts = flat_counts(base, base_top)
    eco_shapes, eco_texts = flat_counts(eco, eco_top)
    present = {pair for counter in (base_shapes, base_texts, eco_shapes, eco_texts)
               for pair, value in counter.items() if value}
    metal_numbers = set(METAL_LAYERS.values())
    left_out = sorted(pair for pair in present if pair[0] in metal_numbers)
    compared = sorted(pair for pair in present if pair[0] not in metal_numbers)
    if not compared:
        raise CompareError("no base layer in either file")

    xor = xor_regions(base, base_top, eco, eco_top, compared, args.threads)

    differing = []
    area_unit = base.dbu * base.dbu
    for pair in compared:
        reasons = []
        in_base = base_shapes[pair] + base_texts[pair] > 0
        in_eco = eco_shapes[pair] + eco_texts[pair] > 0
        if not in_eco:
            reasons.append("only in base")
        elif not in_base:
            reasons.append("only in ECO")
        if base_shapes[pair] != eco_shapes[pair]:
            reasons.append("shape count")
        if base_texts[pair] != eco_texts[pair]:
            reasons.append("text count")
        elif base_texts[pair]:
            base_labels = flat_texts(base, base_top, base.layer(*pair))
            if base_labels != flat_texts(eco, eco_top, eco.layer(*pair)):
                reasons.append("text labels")
        area = xor[pair].area() * area_unit
        if not xor[pair].is_empty():
            reasons.append("XOR")
        if reasons:
            differing.append(layer_label(pair, by_pair, by_layer))
        verdict = "differs (" + ", ".join(reasons) + ")" if reasons else "equal"
        say(f"{layer_label(pair, by_pair, by_layer):26s} shapes {base_shapes[pair]:10d} {eco_shapes[pair]:10d}"
            f"   texts {base_texts[pair]:6d} {eco_texts[pair]:6d}   XOR {area:14.6f} um2   {verdict}")

    grouped = collections.defaultdict(list)
    for layer, datatype in left_out:
        grouped[layer].append(str(datatype))
    names = {number: name for name, number in METAL_LAYERS.items()}
    listing = ", ".join(f"{names[layer]} {layer}/{','.join(types)}" for layer, types in sorted(grouped.items()))
    say(f"left out (metal ECO layers): {listing or 'none present'}")

    if differing:
        return f"MASK COMPARE FAIL: {len(differing)} of {len(compared)} layers differ: {'; '.join(differing)}"
    return f"MASK COMPARE PASS: {len(compared)} layers equal"


def main():
    kit_root = os.environ.get("PDK_ROOT")
    kit = os.path.join(kit_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp") if kit_root else None
    parser = argparse.ArgumentParser(description="Compare the base layers of two GDS files.")
    parser.add_argument("--base", required=True, help="GDS of the base that the metal change starts from")
    parser.add_argument("--eco", required=True, help="GDS of the metal change")
    parser.add_argument("--report", help="file that receives a copy of the lines printed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-names", default=kit, help="the kit's KLayout layer properties")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    start = time.time()
    try:
        verdict = compare(args, say)
    except CompareError as error:
        verdict = f"MASK COMPARE FAIL: {error}"
    except Exception as error:
        # Any crash still ends in a verdict line and a report, so a stale
        # report of an earlier run can never stand for this one.
        verdict = f"MASK COMPARE FAIL: comparison stopped ({type(error).__name__}: {error})"
    say(f"run time {time.time() - start:.1f} s")
    say(verdict)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if verdict.startswith("MASK COMPARE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
