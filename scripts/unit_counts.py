#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells, flops and area by unit of a netlist
# ============================================================================
import argparse
import re
import sys


def cell_areas(path):
    areas = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[2].startswith("sg13g2_") and "IOPad" not in words[2]:
            areas[words[2]] = float(words[1]) / int(words[0])
    return areas


def modules(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*[(#;].*?^endmodule", text, re.S | re.M):
        body = match.group(0)
        instances = re.findall(r"^\s*(\\?\S+)\s+(?:#\(.*?\)\s*)?(\\?\S+)\s*\(", body, re.M)
        found[match.group(1)] = [(kind, name) for kind, name in instances
                                 if not kind.startswith(".")
                                 and kind not in ("module", "input", "output", "inout", "wire", "reg", "assign")]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell usage report with count, area and name")
    parser.add_argument("--top", default="flcs_chip")
    args = parser.parse_args()

    areas = cell_areas(args.cells)
    design = modules(args.netlist)
    if args.top not in design or not areas:
        print(f"UNITS FAIL: cannot read {args.top} or its cell areas")
        return 1

    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        cells, flops, area = 0, 0, 0.0
        for kind, _ in design[name]:
            if kind in design:
                sub = total(kind)
                cells, flops, area = cells + sub[0], flops + sub[1], area + sub[2]
            elif kind in areas:
                cells += 1
                area += areas[kind]
                flops += kind.startswith(("sg13g2_dfr", "sg13g2_sdf"))
            elif not kind.startswith(("RM_IHPSG13", "sg13g2_IOPad", "bondpad")):
                raise SystemExit(f"UNITS FAIL: no area for cell {kind}")
        totals[name] = (cells, flops, area)
        return totals[name]

    def walk(name, path, depth):
        for kind, instance in design[name]:
            if kind in design:
                cells, flops, area = total(kind)
                label = (path + instance).lstrip("\\")
                print(f"{'  ' * depth}{label:<34s} {cells:8d} {flops:7d} {area:11.0f}")
                walk(kind, path + instance.lstrip("\\") + ".", depth + 1)

    cells, flops, area = total(args.top)
    print(f"{'unit':<34s} {'cells':>8s} {'flops':>7s} {'area um2':>11s}")
    walk(args.top, "", 0)
    print(f"{'chip, standard cells':<34s} {cells:8d} {flops:7d} {area:11.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
