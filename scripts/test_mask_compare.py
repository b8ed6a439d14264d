#!/usr/bin/env python3
# ============================================================================
# test_mask_compare.py : the mask comparison on changed copies of a chip
# ============================================================================
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "mask")
COMPARE = os.path.join(ROOT, "scripts", "mask_compare.py")


class CaseError(Exception):
    pass


# ---------------------------------------------------------------- case files
def case_lines(path):
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            yield f"{os.path.basename(path)}:{number}", words


def layer_pair(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def read_chip(path):
    """Cells in file order, each a list of (kind, tag, fields)."""
    cells = {}
    current = None
    for where, words in case_lines(path):
        kind = words[0]
        if kind == "cell" and len(words) == 2:
            current = cells.setdefault(words[1], [])
        elif current is None:
            raise CaseError(f"{where}: {kind} outside a cell")
        elif kind == "box" and len(words) == 7:
            current.append(["box", words[1], layer_pair(words[2]), [float(value) for value in words[3:7]]])
        elif kind == "text" and len(words) == 6:
            current.append(["text", words[1], layer_pair(words[2]), [words[3], float(words[4]), float(words[5])]])
        elif kind == "place" and len(words) in (5, 6):
            mirror = words[5:] == ["mx"]
            if len(words) == 6 and not mirror:
                raise CaseError(f"{where}: unknown orientation {words[5]}")
            current.append(["place", words[1], words[2], [float(words[3]), float(words[4]), mirror]])
        elif kind == "array" and len(words) == 9:
            x, y, pitch_x, pitch_y = (float(words[index]) for index in (3, 4, 7, 8))
            current.append(["array", words[1], words[2], [x, y, int(words[5]), int(words[6]), pitch_x, pitch_y]])
        else:
            raise CaseError(f"{where}: cannot read {' '.join(words)}")
    if not cells:
        raise CaseError(f"{path}: no cells")
    return cells


def read_variants(path):
    variants = []
    for where, words in case_lines(path):
        if words[0] == "case" and len(words) == 2:
            variants.append({"name": words[1], "expect": None, "edits": []})
        elif not variants:
            raise CaseError(f"{where}: {words[0]} before the first case")
        elif words[0] == "expect" and len(words) >= 3 and words[1] in ("pass", "fail", "error"):
            variants[-1]["expect"] = (words[1], " ".join(words[2:]))
        elif words[0] in ("move", "remove", "split", "add", "rename", "dbu", "clear", "orphan", "garbage", "layers"):
            variants[-1]["edits"].append(words)
        else:
            raise CaseError(f"{where}: cannot read {' '.join(words)}")
    for variant in variants:
        if variant["expect"] is None:
            raise CaseError(f"{path}: case {variant['name']} has no expect line")
    return variants


# ---------------------------------------------------------------- edits
def find_item(cells, target):
    cell_name, tag = target.split("/")
    for item in cells.get(cell_name, []):
        if item[1] == tag:
            return cells[cell_name], item
    raise CaseError(f"no {target} in the chip")


def apply_edits(cells, edits):
    """Edits the cell list in place and returns the file-level settings."""
    settings = {"top": list(cells)[-1], "dbu": 0.001, "orphan": False, "garbage": False, "layers": None}
    for words in edits:
        verb = words[0]
        if verb == "move":
            _, item = find_item(cells, words[1])
            dx, dy = float(words[2]), float(words[3])
            if item[0] == "box":
                item[3] = [item[3][0] + dx, item[3][1] + dy, item[3][2] + dx, item[3][3] + dy]
            elif item[0] == "text":
                item[3] = [item[3][0], item[3][1] + dx, item[3][2] + dy]
            else:
                item[3][0] += dx
                item[3][1] += dy
        elif verb == "remove":
            items, item = find_item(cells, words[1])
            items.remove(item)
        elif verb == "split":
            items, item = find_item(cells, words[1])
            x1, y1, x2, y2 = item[3]
            cut = float(words[3])
            halves = ([x1, y1, cut, y2], [cut, y1, x2, y2]) if words[2] == "x" else ([x1, y1, x2, cut], [x1, cut, x2, y2])
            items.remove(item)
            items.extend(["box", item[1] + "_" + str(half), item[2], box] for half, box in enumerate(halves))
        elif verb == "add":
            cells[words[1]].append(["box", "added", layer_pair(words[2]), [float(value) for value in words[3:7]]])
        elif verb == "rename":
            settings["top"] = words[1]
        elif verb == "dbu":
            settings["dbu"] = float(words[1])
        elif verb == "clear":
            top_name = list(cells)[-1]
            for name in list(cells)[:-1]:
                del cells[name]
            cells[top_name].clear()
        elif verb in ("orphan", "garbage"):
            settings[verb] = True
        elif verb == "layers":
            settings["layers"] = os.path.join(CASES, words[1])
    return settings


# ---------------------------------------------------------------- GDS
def write_gds(cells, settings, path):
    if settings["garbage"]:
        with open(path, "w") as stream:
            stream.write("this is not a stream file\n")
        return

    layout = db.Layout()
    layout.dbu = settings["dbu"]
    top_name = list(cells)[-1]
    index = {name: layout.create_cell(settings["top"] if name == top_name else name).cell_index()
             for name in cells}

    def point(x, y):
        return int(round(x / layout.dbu)), int(round(y / layout.dbu))

    for name, items in cells.items():
        cell = layout.cell(index[name])
        for kind, _, what, fields in items:
            if kind == "box":
                cell.shapes(layout.layer(*what)).insert(db.Box(*point(*fields[:2]), *point(*fields[2:])))
            elif kind == "text":
                x, y = point(fields[1], fields[2])
                cell.shapes(layout.layer(*what)).insert(db.Text(fields[0], db.Trans(x, y)))
            elif kind == "place":
                x, y = point(fields[0], fields[1])
                rotation = db.Trans.M0 if fields[2] else db.Trans.R0
                cell.insert(db.CellInstArray(index[what], db.Trans(rotation, x, y)))
            else:
                x, y, columns, rows, pitch_x, pitch_y = fields
                origin = db.Trans(*point(x, y))
                cell.insert(db.CellInstArray(index[what], origin, db.Vector(*point(pitch_x, 0)),
                                             db.Vector(*point(0, pitch_y)), columns, rows))

    if settings["orphan"]:
        layout.create_cell("unplaced").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100))
    layout.write(path)


# ---------------------------------------------------------------- cases
def differing_layers(verdict):
    listed = verdict.split(" differ: ", 1)
    return sorted(label.strip() for label in listed[1].split(";")) if len(listed) == 2 else []


def run_case(variant, base_path, work, threads):
    name = variant["name"]
    cells = read_chip(os.path.join(CASES, "chip.txt"))
    settings = apply_edits(cells, variant["edits"])
    eco_path = os.path.join(work, f"{name}.gds")
    report_path = os.path.join(work, f"{name}.rpt")
    write_gds(cells, settings, eco_path)

    command = [sys.executable, COMPARE, "--base", base_path, "--eco", eco_path,
               "--report", report_path, "--threads", str(threads)]
    if settings["layers"]:
        command += ["--layer-names", settings["layers"]]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    verdict = lines[-1] if lines else ""
    reported = open(report_path).read().strip().splitlines() if os.path.isfile(report_path) else []
    kind, detail = variant["expect"]

    problems = []
    if kind == "pass":
        if result.returncode != 0:
            problems.append(f"exit {result.returncode}, expected 0")
        if verdict != f"MASK COMPARE PASS: {detail} layers equal":
            problems.append(f"verdict '{verdict}'")
    else:
        if result.returncode != 1:
            problems.append(f"exit {result.returncode}, expected 1")
        if not verdict.startswith("MASK COMPARE FAIL: "):
            problems.append(f"verdict '{verdict}'")
        elif kind == "fail" and differing_layers(verdict) != sorted(label.strip() for label in detail.split(";")):
            problems.append(f"named {differing_layers(verdict)}, expected {detail}")
        elif kind == "error" and detail not in verdict:
            problems.append(f"verdict '{verdict}' does not say '{detail}'")
    if reported[-1:] != [verdict]:
        problems.append("the report does not end with the verdict")

    if problems:
        print(f"FAIL {name}: " + "; ".join(problems))
        print(result.stdout + result.stderr)
        return False
    print(f"PASS {name}: exit {result.returncode}, {verdict.replace('MASK COMPARE ', '')}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", help="folder that keeps the generated files, a temporary one if not given")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        work = args.work or scratch
        os.makedirs(work, exist_ok=True)
        try:
            cells = read_chip(os.path.join(CASES, "chip.txt"))
            variants = read_variants(os.path.join(CASES, "variants.txt"))
        except (CaseError, OSError, ValueError) as error:
            print(f"FAIL mask compare cases: {error}")
            return 1
        base_path = os.path.join(work, "base.gds")
        write_gds(cells, apply_edits(cells, []), base_path)

        results = []
        for variant in variants:
            try:
                results.append(run_case(variant, base_path, work, args.threads))
            except (CaseError, ValueError, IndexError, KeyError) as error:
                print(f"FAIL {variant['name']}: {error}")
                results.append(False)
    if not results:
        print("FAIL mask compare cases: no case ran")
        return 1
    print(f"{'PASS' if all(results) else 'FAIL'} mask compare: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
