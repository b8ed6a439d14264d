#!/usr/bin/env python3
# ============================================================================
# spare_distance.py : distance of every standard cell to the spares
# ============================================================================
import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

# ---------------------------------------------------------------- rules
CONTROL_LIMIT_UM = 150.0
CELL_LIMIT_UM = 300.0
FLOP_LIMIT_UM = 450.0

CONTROL_UNITS = ("u_core.u_regs", "u_core.u_mbist", "u_core.u_clkrst")
UPDATE_UNIT = "u_core.u_update"
CONTROL_REGISTER_BITS = 10

FLOP_CELL = "sg13g2_sdfrbpq_"
NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(\d{2,})_([a-z0-9]+)$")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")
ROTATED = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    """Size in um and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        found = 0
        macro = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
                found += 1
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}: cannot read the SIZE of {macro}")
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macros[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macros[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
        if found == 0:
            raise InputError(f"{path}: no MACRO in the LEF")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return macros


# ---------------------------------------------------------------- DEF
class Layout:
    """Units, die, placed components and, on request, net connections of a DEF."""

    def __init__(self, path, nets=False):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        declared = {}
        section = None
        statement = []
        net = None
        done = {"COMPONENTS": False, "NETS": not nets}
        try:
            source = open(path, errors="replace")
        except OSError as error:
            raise InputError(f"cannot read DEF {path}: {error.strerror}")

        with source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = self.read_die(words, number)
                    elif words[0] in done and not done[words[0]]:
                        section = words[0]
                        declared[section] = self.count(words, number)
                    if all(done.values()):
                        break
                    continue

                if words[:2] == ["END", section]:
                    if statement:
                        raise InputError(f"{path}:{number}: statement before END {section} has no ';'")
                    done[section] = True
                    section = None
                    net = None
                    if all(done.values()):
                        break
                    continue

                # Only the connections ahead of the first keyword are read,
                # never the routing that follows them.
                if section == "NETS":
                    if words[0] == "-":
                        if len(words) < 2:
                            raise InputError(f"{path}:{number}: net without a name")
                        net = words[1]
                        self.nets[net] = []
                        words = words[2:]
                    if net is not None:
                        net = self.read_connections(net, words, number)
                    continue

                statement += words
                if statement[-1] != ";" and not statement[-1].endswith(";"):
                    continue
                self.read_component(statement, number)
                statement = []

        if self.units is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
        if self.die is None:
            raise InputError(f"{path}: no DIEAREA")
        for name, finished in done.items():
            if not finished:
                raise InputError(f"{path}: no complete {name} section")
        found = {"COMPONENTS": len(self.components), "NETS": len(self.nets)}
        for name, count in declared.items():
            if count != found[name]:
                raise InputError(f"{path}: {name} declares {count} entries, {found[name]} were read")

    def count(self, words, number):
        if len(words) < 2 or not words[1].isdigit():
            raise InputError(f"{self.path}:{number}: cannot read the {words[0]} count")
        return int(words[1])

    def read_die(self, words, number):
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
        if len(points) < 2:
            raise InputError(f"{self.path}:{number}: cannot read DIEAREA")
        xs = [int(x) for x, _ in points]
        ys = [int(y) for _, y in points]
        return min(xs), min(ys), max(xs), max(ys)

    def read_component(self, words, number):
        if words[0] != "-" or len(words) < 4:
            raise InputError(f"{self.path}:{number}: cannot read component statement")
        place = None
        for index, word in enumerate(words):
            if word in PLACEMENTS:
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise InputError(f"{self.path}:{number}: cannot read the placement of {words[1]}")
                break
        self.components[words[1]] = (words[2], place)

    def read_connections(self, net, words, number):
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("+", ";") or word.startswith(";"):
                return None
            if word == "(":
                if index + 3 >= len(words):
                    raise InputError(f"{self.path}:{number}: cannot read a connection of net {net}")
                if ")" not in words[index:]:
                    raise InputError(f"{self.path}:{number}: a connection of net {net} is not closed")
                self.nets[net].append((words[index + 1], words[index + 2]))
                index = words.index(")", index)
            index += 1
        return net

    def box(self, name, size):
        """Lower left and upper right corner of a placed cell in um."""
        _, place = self.components[name]
        width, height = size
        x, y, orientation = place
        if orientation in ROTATED:
            width, height = height, width
        return x / self.units, y / self.units, x / self.units + width, y / self.units + height

    def die_um(self):
        return tuple(value / self.units for value in self.die)


def centre(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# ---------------------------------------------------------------- cells
def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core":
        return "other"
    if len(parts) < 3:
        return "u_core"
    return "u_core." + parts[1]


def register_of(name):
    """Register of a flop: its name without the bit indices and the cell suffix."""
    head, dot, leaf = name.rpartition(".")
    leaf = re.sub(r"\\?\[\d+\\?\]", "", leaf.split("$")[0])
    return head + dot + leaf


def is_flop(cell):
    return cell.startswith(FLOP_CELL)


def control_flops(cells):
    """Flops of the control units: the register, BIST and clock units, and the
    update engine's registers of at most ten bits."""
    bits = defaultdict(int)
    for name, cell, _ in cells:
        if is_flop(cell) and unit_of(name) == UPDATE_UNIT:
            bits[register_of(name)] += 1
    control = set()
    for name, cell, _ in cells:
        if not is_flop(cell):
            continue
        unit = unit_of(name)
        if unit in CONTROL_UNITS:
            control.add(name)
        elif unit == UPDATE_UNIT and bits[register_of(name)] <= CONTROL_REGISTER_BITS:
            control.add(name)
    return control


def collect(layout, macros):
    """Standard cells, spare groups and spare flops of the layout."""
    cells = []
    groups = defaultdict(list)
    flops = []
    problems = []
    die = layout.die_um()
    for name, (cell, place) in layout.components.items():
        spare = name.startswith(SPARE_PREFIX)
        if cell not in macros:
            if spare:
                problems.append(f"spare {name} is of {cell}, which is in no LEF given")
            continue
        if cell.startswith(NOT_LOGIC):
            continue
        if place is None:
            problems.append(f"{name} ({cell}) is not placed")
            continue
        box = layout.box(name, macros[cell]["size"])
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} ({cell}) lies outside the die")
            continue
        if not spare:
            cells.append((name, cell, centre(box)))
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            problems.append(f"spare {name} is not named spare_gNN_<cell>")
            continue
        groups[match.group(1)].append((name, box))
        if is_flop(cell):
            flops.append((name, centre(box)))
    return cells, groups, flops, problems


def group_places(groups):
    """Centre of the bounding box of each group, and its spread."""
    places = []
    for number in sorted(groups):
        members = groups[number]
        left = min(box[0] for _, box in members)
        bottom = min(box[1] for _, box in members)
        right = max(box[2] for _, box in members)
        top = max(box[3] for _, box in members)
        x, y = (left + right) / 2.0, (bottom + top) / 2.0
        spread = max(math.hypot(centre(box)[0] - x, centre(box)[1] - y) for _, box in members)
        places.append(("spare_g" + number, (x, y), spread))
    return places


def nearest(points, targets, chunk=8192):
    """Straight-line distance from every point to its nearest target."""
    if len(targets) == 0:
        return None
    target_x = numpy.array([t[0] for t in targets])[None, :]
    target_y = numpy.array([t[1] for t in targets])[None, :]
    result = numpy.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        span = numpy.hypot(block[:, 0:1] - target_x, block[:, 1:2] - target_y)
        result[start:start + chunk] = span.min(axis=1)
    return result


# ---------------------------------------------------------------- report
def figure(values, pick):
    if values is None or len(values) == 0:
        return "-"
    return "%.1f" % pick(values)


def unit_lines(names, units, to_group, to_flop):
    lines = ["%-22s %7s %10s %8s %10s %8s  %s"
             % ("Unit", "Cells", "Group max", "p99", "Flop max", "p99", "Farthest from a group")]
    for unit in sorted(set(units), key=lambda u: (u == "other", u)):
        rows = numpy.nonzero(units == unit)[0]
        group_part = to_group[rows] if to_group is not None else None
        flop_part = to_flop[rows] if to_flop is not None else None
        farthest = names[rows[numpy.argmax(group_part)]] if group_part is not None else "-"
        lines.append("%-22s %7d %10s %8s %10s %8s  %s" % (
            unit, len(rows),
            figure(group_part, numpy.max), figure(group_part, lambda v: numpy.percentile(v, 99)),
            figure(flop_part, numpy.max), figure(flop_part, lambda v: numpy.percentile(v, 99)),
            farthest))
    return lines


def rule_line(rule, limit, rows, distances, names, missing):
    """One rule: its worst cell and verdict, and the reason when it fails."""
    head = "rule %-14s limit %6.1f um  cells %7d" % (rule, limit, len(rows))
    if len(rows) == 0:
        return head + "  worst - (no such cell)  FAIL", f"{rule}: no cell to measure"
    if distances is None:
        return head + f"  worst - ({missing})  FAIL", f"{rule}: {missing}"
    part = distances[rows]
    worst = int(numpy.argmax(part))
    value = float(part[worst])
    name = names[rows[worst]]
    verdict = "PASS" if value <= limit else "FAIL"
    line = head + "  worst %7.1f um  %s  %s" % (value, name, verdict)
    if verdict == "PASS":
        return line, None
    over = int(numpy.count_nonzero(part > limit))
    return line, f"{rule} {value:.1f} um at {name}, {over} of {counted(len(rows), 'cell')} over {limit:.1f} um"


def measure(layout, macros, limits):
    cells, groups, flops, problems = collect(layout, macros)
    if problems:
        raise InputError(problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
    if not cells:
        raise InputError(f"{layout.path}: no standard cell of the given LEF")

    names = numpy.array([name for name, _, _ in cells], dtype=object)
    units = numpy.array([unit_of(name) for name in names], dtype=object)
    points = numpy.array([place for _, _, place in cells], dtype=float)
    places = group_places(groups)
    to_group = nearest(points, [place for _, place, _ in places])
    to_flop = nearest(points, [place for _, place in flops])

    lines = [f"DEF      {layout.path}"]
    if places:
        widest = max(places, key=lambda group: group[2])
        lines.append("Spares   %s, %s, largest group spread %.1f um (%s)"
                     % (counted(len(places), "group"), counted(len(flops), "spare flop"), widest[2], widest[0]))
    else:
        lines.append("Spares   no spare group, %s" % counted(len(flops), "spare flop"))
    lines.append("")
    lines += unit_lines(names, units, to_group, to_flop)
    lines.append("")

    control = control_flops(cells)
    is_control = numpy.array([name in control for name in names], dtype=bool)
    every = numpy.arange(len(names))
    failures = []
    for rule, limit, rows, distances, missing in (
            ("control_flops", limits[0], every[is_control], to_group, "no spare group"),
            ("other_cells", limits[1], every[~is_control], to_group, "no spare group"),
            ("spare_flop", limits[2], every, to_flop, "no spare flop")):
        line, failure = rule_line(rule, limit, rows, distances, names, missing)
        lines.append(line)
        if failure:
            failures.append(failure)

    if failures:
        lines.append("SPARE DISTANCE FAIL: " + ", ".join(failures))
    else:
        lines.append("SPARE DISTANCE PASS")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description="Distance of every standard cell to the spare cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="standard-cell LEF, repeatable")
    parser.add_argument("--control-limit", type=float, default=CONTROL_LIMIT_UM,
                        help="control flop to a group, um")
    parser.add_argument("--cell-limit", type=float, default=CELL_LIMIT_UM,
                        help="other standard cell to a group, um")
    parser.add_argument("--flop-limit", type=float, default=FLOP_LIMIT_UM,
                        help="standard cell to a spare flop, um")
    parser.add_argument("--report", help="file for a copy of the report")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        layout = Layout(args.def_file)
        lines, passed = measure(layout, macros,
                                (args.control_limit, args.cell_limit, args.flop_limit))
    except InputError as error:
        lines, passed = [f"SPARE DISTANCE FAIL: {error}"], False

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
