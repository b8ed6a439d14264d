#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare group points from the release layout
# ============================================================================
import argparse
import fnmatch
import math
import os
import re
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402
import spare_distance  # noqa: E402

# ---------------------------------------------------------------- group contents
# Name suffix, cell. Four tie cells, because every output of the library
# carries a fanout limit of eight and a group has up to 32 tied inputs.
GROUP_CELLS = [
    ("inv0", "sg13g2_inv_1"), ("inv1", "sg13g2_inv_1"),
    ("buf", "sg13g2_buf_4"),
    ("nand0", "sg13g2_nand2_1"), ("nand1", "sg13g2_nand2_1"),
    ("nor0", "sg13g2_nor2_1"), ("nor1", "sg13g2_nor2_1"),
    ("nand2b", "sg13g2_nand2b_2"), ("nor2b", "sg13g2_nor2b_2"),
    ("aoi21", "sg13g2_a21oi_1"), ("oai21", "sg13g2_o21ai_1"),
    ("mux2", "sg13g2_mux2_1"), ("xor2", "sg13g2_xor2_1"),
    ("diode0", "sg13g2_antennanp"), ("diode1", "sg13g2_antennanp"),
    ("tie0", "sg13g2_tielo"), ("tie1", "sg13g2_tielo"), ("tie2", "sg13g2_tielo"), ("tie3", "sg13g2_tielo"),
]
FLOP_CELL = "sg13g2_sdfrbpq_1"

CONTROL_UNITS = ("u_core.u_regs.", "u_core.u_mbist.", "u_core.u_clkrst.")
UPDATE_UNIT = "u_core.u_update."
CONTROL_BITS = 10

# A leaf of the register tree clocks flops alone. The macros' clock gates
# and all below them run early under the speed grade's clock advance.
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
MACRO_GATE = "*u_macro_gate*"

BIN = 10.0


def register_name(instance):
    base = instance.replace("\\", "")
    base = re.sub(r"\$.*$", "", base)
    return re.sub(r"\[\d+\]", "", base)


def control_flops(components):
    """Flops of the register, BIST and clock units, and the update engine's
    registers of at most ten bits (its states, counters and flags)."""
    flops = {name for name, comp in components.items() if comp["master"].startswith("sg13g2_sdfrbpq")}
    widths = {}
    for name in flops:
        if name.startswith(UPDATE_UNIT):
            widths[register_name(name)] = widths.get(register_name(name), 0) + 1
    control = set()
    for name in flops:
        if name.startswith(CONTROL_UNITS):
            control.add(name)
        elif name.startswith(UPDATE_UNIT) and widths[register_name(name)] <= CONTROL_BITS:
            control.add(name)
    return control


def bins_of(points):
    """Distinct 10 um bins of the points, as bin-centre coordinates."""
    keys = numpy.unique(numpy.floor(points / BIN).astype(int), axis=0)
    return (keys + 0.5) * BIN


def cover_counts(candidates, demand, radius, chunk=512):
    """For each candidate, which demand points lie within the radius, as a boolean matrix."""
    rows = []
    for start in range(0, len(candidates), chunk):
        block = candidates[start:start + chunk]
        distance = numpy.hypot(block[:, None, 0] - demand[None, :, 0], block[:, None, 1] - demand[None, :, 1])
        rows.append(distance <= radius)
    return numpy.vstack(rows)


def greedy(candidates, demand, radius, chosen, label, strict=True):
    """Adds candidates until every demand point lies within the radius of a
    chosen point, taking the one that covers the most at each step. Unless
    strict, it stops short where no candidate covers more."""
    if len(demand) == 0 or (len(candidates) == 0 and not strict):
        return chosen
    if len(candidates) == 0:
        raise SystemExit(f"SPARE PLAN FAIL: {len(demand)} {label} bins and no point to reach them")
    covered = numpy.zeros(len(demand), bool)
    for index in chosen:
        covered |= numpy.hypot(candidates[index, 0] - demand[:, 0], candidates[index, 1] - demand[:, 1]) <= radius
    matrix = cover_counts(candidates, demand, radius)
    while not covered.all():
        gains = (matrix & ~covered).sum(axis=1)
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            if not strict:
                return chosen
            left = demand[~covered]
            raise SystemExit(f"SPARE PLAN FAIL: {len(left)} {label} bins out of reach, first at {left[0]}")
        chosen.append(best)
        covered |= matrix[best]
    return chosen


ROW_UM = 3.78
SITE_UM = 0.48


def free_runs(sites):
    """Free stretches of each row, from the filler cells that tile them,
    as lists of [start, end] by row."""
    rows = {}
    for y, start, end, orient in sorted(sites):
        row = rows.setdefault((y, orient), [])
        if row and abs(row[-1][1] - start) < 1e-6:
            row[-1][1] = end
        else:
            row.append([start, end])
    return rows


def take_site(runs, point, width):
    """The free site nearest to the point that fits the width; the run it
    lies in is split around it."""
    best = None
    for (y, orient), row in runs.items():
        centre_y = y + ROW_UM / 2
        if best is not None and abs(centre_y - point[1]) > best[0]:
            continue
        for index, (start, end) in enumerate(row):
            if end - start < width - 1e-6:
                continue
            x = min(max(point[0] - width / 2, start), end - width)
            x = start + round((x - start) / SITE_UM) * SITE_UM
            x = min(max(x, start), end - width)
            distance = math.hypot(x + width / 2 - point[0], centre_y - point[1])
            if best is None or distance < best[0]:
                best = (distance, y, orient, index, x)
    if best is None:
        raise SystemExit(f"SPARE PLAN FAIL: no free site of {width} um")
    _, y, orient, index, x = best
    start, end = runs[(y, orient)][index]
    pieces = [[start, x], [x + width, end]]
    runs[(y, orient)][index:index + 1] = [piece for piece in pieces if piece[1] - piece[0] > 1e-6]
    return x, y, orient


def below_macro_gates(design, classes, outputs):
    """Nets driven by a macro's clock gate or by any cell below it."""
    components = design["components"]
    driven = {}
    for net, pins in design["nets"].items():
        for name, pin in pins:
            if name in components and pin in outputs.get(components[name]["master"], ()):
                driven.setdefault(name, []).append(net)
    stack = [name for name in components if fnmatch.fnmatchcase(name, MACRO_GATE)]
    seen = set(stack)
    early = set()
    while stack:
        for net in driven.get(stack.pop(), []):
            early.add(net)
            for name, _ in design["nets"][net]:
                master = components.get(name, {}).get("master")
                if name in seen or classes.get(master) != "CORE" or FLOP_MASTER.match(master):
                    continue
                seen.add(name)
                stack.append(name)
    return early


def register_leaf(components, sinks):
    """Every sink is the clock pin of a flop."""
    return bool(sinks) and all(FLOP_MASTER.match(components[name]["master"]) and pin == "CLK"
                               for name, pin in sinks)


def place_flops(points, clock_distance, reach, cell_bins, radius, strict):
    """Groups that get a spare flop: first those that the 450 um rule needs,
    then the groups farthest from any flop, until every other group has one.
    Only groups with a clock net in reach are taken."""
    eligible = numpy.flatnonzero(clock_distance <= reach)
    flop_groups = [int(eligible[k]) for k in greedy(points[eligible], cell_bins, radius, [], "spare flop", strict)]
    needed = len(flop_groups)
    while len(flop_groups) < (len(points) + 1) // 2:
        if flop_groups:
            flop_points = points[flop_groups]
            distance = numpy.min(numpy.hypot(points[:, None, 0] - flop_points[None, :, 0],
                                             points[:, None, 1] - flop_points[None, :, 1]), axis=1)
        else:
            distance = numpy.full(len(points), numpy.inf)
        distance[flop_groups] = -1
        distance[clock_distance > reach] = -1
        if distance.max() < 0:
            break
        flop_groups.append(int(numpy.argmax(distance)))
    return flop_groups, needed, len(eligible)


def cover(demand, points, radius):
    """Demand points whose 10 um bin lies beyond the radius of every point,
    and the worst distance of a demand point to its nearest point."""
    if len(demand) == 0:
        return 0, 0.0
    if len(points) == 0:
        return len(demand), math.inf
    centres = (numpy.floor(demand / BIN) + 0.5) * BIN
    far = worst = 0
    for start in range(0, len(demand), 4096):
        block = slice(start, start + 4096)
        to_bin = numpy.hypot(centres[block, None, 0] - points[None, :, 0], centres[block, None, 1] - points[None, :, 1])
        to_point = numpy.hypot(demand[block, None, 0] - points[None, :, 0], demand[block, None, 1] - points[None, :, 1])
        far += int((to_bin.min(axis=1) > radius).sum())
        worst = max(worst, float(to_point.min(axis=1).max()))
    return far, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="release routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--control-um", type=float, default=150.0)
    parser.add_argument("--cell-um", type=float, default=300.0)
    parser.add_argument("--flop-um", type=float, default=450.0)
    parser.add_argument("--margin-um", type=float, default=20.0,
                        help="taken off each radius for legalization and the group's own spread")
    parser.add_argument("--step-um", type=float, default=10.0, help="candidate grid")
    parser.add_argument("--free-um2", type=float, default=1000.0,
                        help="least filler area within 25 um of a candidate point")
    parser.add_argument("--clock-um", type=float, default=100.0,
                        help="farthest clock net with at most seven sinks from a group that gets a flop")
    parser.add_argument("--groups", type=int, default=45, help="groups to place at least")
    parser.add_argument("--utilization-max", type=float, default=53.5)
    parser.add_argument("--count-rule", choices=("planned", "room"), default="planned",
                        help="planned: every group that the spread rule and --groups give; "
                             "room: as many of them as fit under the band's top less --room-margin")
    parser.add_argument("--room-margin", type=float, default=0.02, help="percent kept under the band's top")
    parser.add_argument("--clock-rule", choices=("any", "register"), default="any",
                        help="any: a flop may join any clock net of the tree with at most seven sinks; "
                             "register: only a leaf whose sinks are all flop clock pins, outside the macro gates")
    parser.add_argument("--plan", required=True, help="group points to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.def_file)
    sizes, classes = check_floorplan.lef_sizes(args.lef)
    components = design["components"]
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    # ------------------------------------------------------------ outline
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = [box for kind, box in design["blockages"] if kind[0] == "placement"]

    # ------------------------------------------------------------ cells
    cell_points, control_points, filler_points, filler_area, filler_sites = [], [], [], [], []
    control = control_flops(components)
    cell_area = macro_area = 0.0
    for name, comp in components.items():
        master = comp["master"]
        if master not in sizes:
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
            continue
        if classes.get(master) == "SPACER":
            filler_points.append((comp["x"] + width / 2, comp["y"] + height / 2))
            filler_area.append(width * height)
            filler_sites.append((comp["y"], comp["x"], comp["x"] + width, comp["orient"]))
            continue
        if classes.get(master) != "CORE":
            continue
        cell_area += width * height
        centre = (comp["x"] + width / 2, comp["y"] + height / 2)
        cell_points.append(centre)
        if name in control:
            control_points.append(centre)
    cells = numpy.array(cell_points)
    controls = numpy.array(control_points)
    say(f"SPARE plan cells {len(cells)}, control flops {len(controls)}, core {core[2] - core[0]:.2f} x "
        f"{core[3] - core[1]:.2f} um, utilization {100 * (cell_area + macro_area) / core_area:.2f}%")

    # ------------------------------------------------------------ candidate points
    # Points on the grid inside the rows and outside every placement
    # blockage (macros with their halos, the keep-out), with enough free
    # sites nearby for a group to land close by.
    xs = numpy.arange(core[0] + args.step_um / 2, core[2], args.step_um)
    ys = numpy.arange(core[1] + args.step_um / 2, core[3], args.step_um)
    grid = numpy.array([(x, y) for y in ys for x in xs])
    keep = numpy.ones(len(grid), bool)
    for box in blocked:
        keep &= ~((grid[:, 0] >= box[0] - 5) & (grid[:, 0] <= box[2] + 5) &
                  (grid[:, 1] >= box[1] - 5) & (grid[:, 1] <= box[3] + 5))
    fillers = numpy.array(filler_points)
    areas = numpy.array(filler_area)
    cell_x = numpy.floor((fillers[:, 0] - core[0]) / 5.0).astype(int)
    cell_y = numpy.floor((fillers[:, 1] - core[1]) / 5.0).astype(int)
    grid_x = numpy.floor((grid[:, 0] - core[0]) / 5.0).astype(int) + 5
    grid_y = numpy.floor((grid[:, 1] - core[1]) / 5.0).astype(int) + 5
    # The bins reach past the last filler as far as the grid does.
    binned = numpy.zeros((max(cell_x.max(), grid_x.max()) + 12,
                          max(cell_y.max(), grid_y.max()) + 12))
    numpy.add.at(binned, (cell_x + 5, cell_y + 5), areas)
    window = numpy.cumsum(numpy.cumsum(numpy.pad(binned, ((1, 0), (1, 0))), axis=0), axis=1)
    low_x, high_x = numpy.clip(grid_x - 5, 0, None), numpy.clip(grid_x + 5, None, binned.shape[0] - 1)
    low_y, high_y = numpy.clip(grid_y - 5, 0, None), numpy.clip(grid_y + 5, None, binned.shape[1] - 1)
    free = (window[high_x + 1, high_y + 1] - window[low_x, high_y + 1] - window[high_x + 1, low_y] + window[low_x, low_y])
    keep &= free >= args.free_um2
    candidates = grid[keep]
    say(f"SPARE plan candidate points {len(candidates)} of {len(grid)} on a {args.step_um:g} um grid")

    # ------------------------------------------------------------ group points
    control_radius = args.control_um - args.margin_um
    cell_radius = args.cell_um - args.margin_um
    flop_radius = args.flop_um - args.margin_um
    chosen = greedy(candidates, bins_of(controls), control_radius, [], "control flop")
    control_groups = len(chosen)
    chosen = greedy(candidates, bins_of(cells), cell_radius, chosen, "standard cell")
    cover_groups = len(chosen)

    # Groups above the count that coverage needs go where the farthest
    # control flop, then the farthest cell, lies from its nearest group.
    while len(chosen) < args.groups:
        points = candidates[chosen]
        best, best_gain = None, -1.0
        for demand, weight in ((controls, 2.0), (cells, 1.0)):
            distance = numpy.min(numpy.hypot(demand[:, None, 0] - points[None, :, 0],
                                             demand[:, None, 1] - points[None, :, 1]), axis=1)
            far = demand[int(numpy.argmax(distance))]
            gain = weight * distance.max()
            if gain > best_gain:
                best_gain, best = gain, far
        nearest = int(numpy.argmin(numpy.hypot(candidates[:, 0] - best[0], candidates[:, 1] - best[1])))
        if nearest in chosen:
            break
        chosen.append(nearest)
    points = candidates[chosen]

    # ------------------------------------------------------------ spare flops
    # A spare flop joins a clock net of the tree with at most seven sinks,
    # under the register rule a leaf of the register tree, so only groups
    # with such a net close by get one. Flops go first where the 450 um rule
    # needs them, then into the groups farthest from any flop, until every
    # other group has one.
    clock_pins = []
    if args.clock_rule == "register":
        outputs = {name: {pin for pin, direction in macro["pins"].items() if direction == "OUTPUT"}
                   for name, macro in spare_distance.read_lef(args.lef).items()}
        early = below_macro_gates(design, classes, outputs)
        leaves = refused = 0
    for net, pins in design["nets"].items():
        pins = [pin for pin in pins if pin[0] in components]
        drivers = [pin for pin in pins if pin[0].startswith("clkbuf_") and pin[1] == "X"]
        if len(drivers) != 1 or len(pins) - 1 > 7:
            continue
        if args.clock_rule == "register":
            if net in early or not register_leaf(components, [pin for pin in pins if pin != drivers[0]]):
                refused += 1
                continue
            leaves += 1
        for name, _ in pins:
            comp = components[name]
            width, height = sizes[comp["master"]]
            clock_pins.append((comp["x"] + width / 2, comp["y"] + height / 2))
    clock_pins = numpy.array(clock_pins).reshape(-1, 2)
    if len(clock_pins):
        clock_distance = numpy.array([numpy.hypot(clock_pins[:, 0] - x, clock_pins[:, 1] - y).min() for x, y in points])
    else:
        clock_distance = numpy.full(len(points), numpy.inf)
    cell_bins = bins_of(cells)
    group_area = sum(sizes[cell][0] * sizes[cell][1] for _, cell in GROUP_CELLS)
    flop_area = sizes[FLOP_CELL][0] * sizes[FLOP_CELL][1]
    room = args.count_rule == "room"
    flop_groups, needed_flops, eligible = place_flops(points, clock_distance, args.clock_um, cell_bins, flop_radius,
                                                      strict=not room)
    wanted_groups, wanted_flops = len(points), len(flop_groups)

    # ------------------------------------------------------------ room
    # Under the room rule the groups are taken in the order of the plan,
    # control groups first, as long as they and the flops that the flop
    # rule gives them fit under the band's top less the margin.
    limit = args.utilization_max
    if room:
        limit = args.utilization_max - args.room_margin
        free_area = limit / 100 * core_area - cell_area - macro_area
        count = len(points)
        while count > 0 and count * group_area + len(flop_groups) * flop_area > free_area:
            count -= 1
            flop_groups, needed_flops, eligible = place_flops(points[:count], clock_distance[:count], args.clock_um,
                                                              cell_bins, flop_radius, strict=False)
        points = points[:count]
        clock_distance = clock_distance[:count]
        if count == 0:
            flop_groups, needed_flops, eligible = [], 0, 0

    # ------------------------------------------------------------ numbering
    # Groups are numbered in bands of 200 um from the south, west to east.
    order = sorted(range(len(points)), key=lambda k: (int(points[k, 1] // 200), points[k, 0]))
    added = len(points) * group_area + len(flop_groups) * flop_area
    utilization = 100 * (cell_area + macro_area + added) / core_area
    # ------------------------------------------------------------ sites
    # Each spare takes the free sites nearest to its group's point that fit
    # it, largest cells first. These are the legal sites that the fillers
    # held, so no start cell needs to move.
    runs = free_runs(filler_sites)
    placements = []
    largest = 0.0
    for number, k in enumerate(order, 1):
        group = "g%02d" % number
        members = list(GROUP_CELLS) + ([("flop", FLOP_CELL)] if k in flop_groups else [])
        members.sort(key=lambda member: -sizes[member[1]][0])
        for suffix, cell in members:
            x, y, orient = take_site(runs, points[k], sizes[cell][0])
            largest = max(largest, math.hypot(x + sizes[cell][0] / 2 - points[k, 0], y + ROW_UM / 2 - points[k, 1]))
            placements.append((group, suffix, cell, x, y, orient))

    with open(args.plan, "w") as plan:
        plan.write("# Spare groups and their cells' sites, written by eco/spare/spare_plan.py from %s\n"
                   % os.path.basename(args.def_file))
        plan.write("# group NAME X_UM Y_UM FLOP, then cell GROUP SUFFIX MASTER X_UM Y_UM ORIENT\n")
        if room or args.clock_rule != "any":
            plan.write("# count rule %s, clock rule %s, utilization at most %g%%\n"
                       % (args.count_rule, args.clock_rule, limit))
        for number, k in enumerate(order, 1):
            plan.write("group g%02d %.2f %.2f %d\n" % (number, points[k, 0], points[k, 1], 1 if k in flop_groups else 0))
        for group, suffix, cell, x, y, orient in placements:
            plan.write("cell %s %s %s %.2f %.2f %s\n" % (group, suffix, cell, x, y, orient))

    clock_net = "register-tree leaf" if args.clock_rule == "register" else "clock net"
    if not room:
        say(f"SPARE plan groups {len(points)}: {control_groups} for control flops within {control_radius:g} um, "
            f"{cover_groups - control_groups} more for every cell within {cell_radius:g} um, "
            f"{len(points) - cover_groups} more up to the planned count")
        say(f"SPARE plan spare flops {len(flop_groups)}: {needed_flops} needed for every cell within "
            f"{flop_radius:g} um, {eligible} groups with a {clock_net} of at most seven sinks within "
            f"{args.clock_um:g} um")
    else:
        wanted_area = wanted_groups * group_area + wanted_flops * flop_area
        say(f"SPARE plan rules want {wanted_groups} groups ({control_groups} for control flops, "
            f"{cover_groups - control_groups} for every cell, {wanted_groups - cover_groups} up to the planned count) "
            f"and {wanted_flops} spare flops, {wanted_area:.0f} um2, utilization "
            f"{100 * (cell_area + macro_area + wanted_area) / core_area:.2f}%")
        count = len(points)
        say(f"SPARE plan room {free_area:.0f} um2 under {limit:g}% (band top {args.utilization_max:g}% less "
            f"{args.room_margin:g}%): {count} groups fit, {min(count, control_groups)} of {control_groups} control, "
            f"{min(max(count - control_groups, 0), cover_groups - control_groups)} of "
            f"{cover_groups - control_groups} cover, {max(count - cover_groups, 0)} of "
            f"{wanted_groups - cover_groups} more")
        say(f"SPARE plan spare flops {len(flop_groups)}: {needed_flops} for the cells within {flop_radius:g} um, "
            f"{eligible} groups with a {clock_net} of at most seven sinks within {args.clock_um:g} um")
    if args.clock_rule == "register":
        say(f"SPARE plan clock rule register: {leaves} leaves of the register tree with at most seven sinks, "
            f"{refused} other clock nets of at most seven sinks left out (a macro, clock gate or buffer among the "
            f"sinks, or below a macro gate)")
        unclocked = ["g%02d" % number for number, k in enumerate(order, 1) if clock_distance[k] > args.clock_um]
        if unclocked:
            say(f"SPARE plan groups with no register-tree leaf within {args.clock_um:g} um, so no flop: "
                f"{' '.join(unclocked)}")
        else:
            say(f"SPARE plan every group has a register-tree leaf within {args.clock_um:g} um")
    say(f"SPARE plan group {len(GROUP_CELLS)} cells, {group_area:.1f} um2; flop {flop_area:.1f} um2")
    say(f"SPARE plan sites: every cell within {largest:.1f} um of its group's point")
    say(f"SPARE plan added {len(points) * len(GROUP_CELLS) + len(flop_groups)} cells, {added:.0f} um2, "
        f"utilization {utilization:.2f}% (at most {limit:g}%)")

    # ------------------------------------------------------------ cover
    # The room rule may leave the spread rule short, which is reported for
    # each distance, never passed over.
    short = []
    if room:
        group_points = points.reshape(-1, 2)
        flop_points = points[flop_groups].reshape(-1, 2)
        for label, demand, rule_um, radius, targets in (
                ("control flops", controls, args.control_um, control_radius, group_points),
                ("cells", cells, args.cell_um, cell_radius, group_points),
                ("cells to a spare flop", cells, args.flop_um, flop_radius, flop_points)):
            far, worst = cover(demand.reshape(-1, 2), targets, radius)
            verdict = "met" if far == 0 else f"not met, {far} beyond {radius:g} um"
            nearest = f"worst {worst:.1f} um from a point" if len(targets) else "no point"
            say(f"SPARE plan cover {label} {rule_um:g} um: {verdict}, {len(demand)} in all, {nearest}")
            if far:
                short.append(f"{label} {rule_um:g} um not met ({far} of {len(demand)})")
        if len(points) < control_groups:
            short.insert(0, f"only {len(points)} of the {control_groups} control groups fit")
        for reason in short:
            say(f"SPARE PLAN SHORT: {reason}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if utilization > limit:
        print(f"SPARE PLAN FAIL: utilization {utilization:.2f}% over {limit:g}%")
        return 1
    if not short:
        print("SPARE PLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
