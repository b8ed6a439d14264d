#!/usr/bin/env python3
# ============================================================================
# area_stages.py : standard-cell area by layout stage, and hold cells
# ============================================================================
import argparse
import os
import re
import sys
import tempfile
import textwrap
from collections import Counter

from check_floorplan import ROUTED_UTILIZATION, check_outline, lef_sizes, read_def

# ---------------------------------------------------------------- cells
DELAY_PREFIX = "sg13g2_dlygate"
ANTENNA_PREFIX = "sg13g2_antenna"
HOLD_PREFIX = "hold"

# Buffers and delay cells drive X from A, as the floorplan check's scan
# trace takes them. Inverters end a trace.
BUFFER_PREFIXES = ("sg13g2_buf", "sg13g2_dlygate")
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "X"

BAND_TOP = ROUTED_UTILIZATION[1]
UNBOUNDED = (0.0, float("inf"))


class InputError(Exception):
    pass


# ---------------------------------------------------------------- stages
def read_stage(path):
    """Read one stage DEF. A synthesis DEF, with no die and no rows, is
    read from a copy that carries an empty die, because the reader needs one."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")

    declared = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if declared is None or int(declared.group(1)) == 0:
        raise InputError(f"{path}: the DEF has no components")
    has_die = re.search(r"^\s*DIEAREA\s", text, re.M) is not None
    has_rows = re.search(r"^\s*ROW\s", text, re.M) is not None

    try:
        if has_die:
            design = read_def(path)
        else:
            with tempfile.NamedTemporaryFile("w", suffix=".def") as copy:
                copy.write(text + "\nDIEAREA ( 0 0 ) ( 0 0 ) ;\n")
                copy.flush()
                design = read_def(copy.name)
    except (AttributeError, IndexError, ValueError) as error:
        raise InputError(f"{path}: the DEF reader stopped ({error})")
    del text

    components = design["components"]
    if not components:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if len(components) != int(declared.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {declared.group(1)}, {len(components)} read")
    placed = sum(1 for component in components.values() if component["status"] != "UNPLACED")
    if not has_rows and (has_die or placed):
        raise InputError(f"{path}: the DEF has no rows")
    design["netlist"] = not has_rows
    design["path"] = path
    return design


def measure(design, sizes, classes, hold_prefix):
    unknown = sorted((name, c["master"]) for name, c in design["components"].items() if c["master"] not in sizes)
    if unknown:
        name, master = unknown[0]
        count = f"{len(unknown)} instances" if len(unknown) > 1 else "1 instance"
        raise InputError(f"{design['path']}: {count} of a master in no LEF given, such as {name} of {master}")
    unclassed = sorted({c["master"] for c in design["components"].values() if c["master"] not in classes})
    if unclassed:
        raise InputError(f"{design['path']}: master {unclassed[0]} has no CLASS in the LEF")

    figures = dict.fromkeys(("cells", "diodes", "area", "macro_area", "delay_cells", "delay_area",
                             "hold_cells", "hold_area"), 0)
    for name, component in design["components"].items():
        master = component["master"]
        width, height = sizes[master]
        area = width * height
        if classes[master] == "BLOCK":
            figures["macro_area"] += area
        elif classes[master] == "CORE":
            figures["cells"] += 1
            figures["area"] += area
            if master.startswith(ANTENNA_PREFIX):
                figures["diodes"] += 1
            if master.startswith(DELAY_PREFIX):
                figures["delay_cells"] += 1
                figures["delay_area"] += area
            if name.startswith(hold_prefix):
                figures["hold_cells"] += 1
                figures["hold_area"] += area

    # core as the outline check takes it from the rows
    if not design["netlist"]:
        _, _, core = check_outline(design, sizes, classes, UNBOUNDED, UNBOUNDED)
        figures["core_area"] = (core[2] - core[0]) * (core[3] - core[1])
    return figures


# ---------------------------------------------------------------- hold cells
def trace_holds(design, classes, hold_prefix):
    """Hold cells whose output reaches a macro input, directly or through
    buffers and delay cells, with the macros that each reaches."""
    components = design["components"]
    if not design["nets"]:
        raise InputError(f"{design['path']}: no NETS section, so the hold cells cannot be traced")

    # route points read as pairs too, and only instance pins are kept
    net_of = {}
    members = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component in components:
                net_of[(component, pin)] = net
                members.setdefault(net, []).append((component, pin))
    macros = {name for name, c in components.items() if classes.get(c["master"]) == "BLOCK"}

    reached = {}

    def macros_on(net):
        if net in reached:
            return reached[net]
        found = reached[net] = set()
        for component, pin in members.get(net, []):
            if component in macros:
                found.add(component)
            elif pin == BUFFER_INPUT and components[component]["master"].startswith(BUFFER_PREFIXES):
                onward = net_of.get((component, BUFFER_OUTPUT))
                if onward is not None:
                    found |= macros_on(onward)
        return found

    into = {}
    for name in sorted(components):
        master = components[name]["master"]
        if not name.startswith(hold_prefix) or classes.get(master) != "CORE":
            continue
        if not master.startswith(BUFFER_PREFIXES):
            raise InputError(f"{design['path']}: hold cell {name} is a {master}, not a buffer or delay cell")
        net = net_of.get((name, BUFFER_OUTPUT))
        if net is None:
            raise InputError(f"{design['path']}: hold cell {name} drives no net")
        into[name] = macros_on(net)
    return into


# ---------------------------------------------------------------- layouts
class LayoutAction(argparse.Action):
    """--layout LABEL DEF... and --flow LABEL FOLDER STAGE... in one list."""

    def __call__(self, parser, namespace, values, option_string=None):
        layouts = getattr(namespace, "layouts", None) or []
        if option_string == "--flow":
            if len(values) < 3:
                parser.error("--flow needs a label, a flow folder and at least one stage")
            label, folder, stages = values[0], values[1], values[2:]
            entries = [(stage, os.path.join(folder, stage + ".def")) for stage in stages]
        else:
            if len(values) < 2:
                parser.error("--layout needs a label and at least one DEF")
            label = values[0]
            entries = []
            for value in values[1:]:
                stage, equals, path = value.partition("=")
                if not equals:
                    path = value
                    stage = os.path.splitext(os.path.basename(value))[0]
                entries.append((stage, path))
        if label in [known for known, _ in layouts]:
            parser.error(f"layout {label} is given twice")
        layouts.append((label, entries))
        namespace.layouts = layouts


def measure_layout(label, entries, sizes, classes, hold_prefix):
    rows = []
    stages = [stage for stage, _ in entries]
    if len(set(stages)) != len(stages):
        raise InputError(f"layout {label} names a stage twice")
    for stage, path in entries:
        design = read_stage(path)
        figures = measure(design, sizes, classes, hold_prefix)
        rows.append({"layout": label, "stage": stage, "netlist": design["netlist"], **figures})

    # a synthesis stage takes the core of the layout's first stage with rows
    cores = [row for row in rows if not row["netlist"]]
    if not cores:
        raise InputError(f"layout {label}: no stage has rows to give the core")
    for row in rows:
        if row["netlist"]:
            row["core_area"] = cores[0]["core_area"]
            row["core_from"] = cores[0]["stage"]

    final = trace_holds(design, classes, hold_prefix)
    del design

    previous = None
    for row in rows:
        row["utilization"] = (row["area"] + row["macro_area"]) / row["core_area"]
        row["room"] = BAND_TOP * row["core_area"] - row["macro_area"] - row["area"]
        if previous is not None:
            row["growth"] = row["area"] - previous["area"]
            row["growth_pct"] = 100.0 * row["growth"] / previous["area"] if previous["area"] else None
        previous = row

    into_macros = sum(1 for reached in final.values() if reached)
    by_macro = Counter(macro for reached in final.values() for macro in reached)
    last = rows[-1]
    hold = {"layout": label, "stage": last["stage"], "delay_cells": last["delay_cells"],
            "delay_area": last["delay_area"], "hold_cells": last["hold_cells"], "hold_area": last["hold_area"],
            "into_macros": into_macros, "other": last["hold_cells"] - into_macros, "by_macro": by_macro}
    return rows, hold


# ---------------------------------------------------------------- tables
STAGE_COLUMNS = ["Layout", "Stage", "Cells", "Diodes", "Hold cells", "Area (um2)", "Utilization",
                 "Growth (um2)", "Growth", "Room (um2)"]
HOLD_COLUMNS = ["Layout", "Stage", "Delay cells", "Delay area (um2)", "Hold cells", "Hold area (um2)",
                "Into macros", "Other"]


def number(value, decimals, grouped):
    if value is None:
        return "\\--" if grouped else "--"
    return f"{value:,.{decimals}f}" if grouped else f"{value:.{decimals}f}"


def stage_cells(row, grouped):
    decimals = 0 if grouped else 2
    if grouped:
        stage = f"``{row['stage']}``" + (" \\*" if row["netlist"] else "")
    else:
        stage = row["stage"] + ("*" if row["netlist"] else "")
    growth_pct = row.get("growth_pct")
    return [row["layout"], stage, number(row["cells"], 0, grouped), number(row["diodes"], 0, grouped),
            number(row["hold_cells"], 0, grouped), number(row["area"], decimals, grouped),
            f"{100 * row['utilization']:.2f} %", number(row.get("growth"), decimals, grouped),
            number(None, 0, grouped) if growth_pct is None else f"{growth_pct:+.2f} %",
            number(row["room"], decimals, grouped)]


def hold_cells(hold, grouped):
    decimals = 0 if grouped else 2
    stage = f"``{hold['stage']}``" if grouped else hold["stage"]
    return [hold["layout"], stage, number(hold["delay_cells"], 0, grouped),
            number(hold["delay_area"], decimals, grouped), number(hold["hold_cells"], 0, grouped),
            number(hold["hold_area"], decimals, grouped), number(hold["into_macros"], 0, grouped),
            number(hold["other"], 0, grouped)]


def plain_table(columns, rows):
    widths = [max(len(text) for text in column) for column in zip(columns, *rows)]
    lines = ["  ".join(text.ljust(width) if index < 2 else text.rjust(width)
                       for index, (text, width) in enumerate(zip(line, widths))).rstrip()
             for line in [columns] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def list_table(title, columns, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [columns] + rows:
        lines.append(f"   * - {line[0]}")
        lines += [f"     - {text}" for text in line[1:]]
    return lines


def notes(rows, hold_prefix):
    text = ("Cells are the standard cells of class CORE, antenna diodes included, as the outline check "
            "counts them. Fillers, decap cells, pads, bond pads and macros are left out. Utilization is "
            "the cells and macros over the core that the DEF rows give, and the room is the cell area "
            f"left under the band's top of {100 * BAND_TOP:.1f} %. Growth is taken against the stage "
            "before.")
    for stage, core_from in sorted({(row["stage"], row["core_from"]) for row in rows if row["netlist"]}):
        text += (f" The stage ``{stage}`` (marked \\*) is the synthesized netlist, which has no rows, so "
                 f"its utilization is taken against the core of ``{core_from}``.")
    holds = (f"Delay cells are the kit's ``{DELAY_PREFIX}*`` cells of every origin. Hold cells are the "
             f"cells whose instance name starts with ``{hold_prefix}``, the prefix of the hold repair, "
             "buffers among them. A hold cell counts into a macro when its output reaches an input pin "
             "of an SRAM macro directly or through further buffers and delay cells.")
    return text, holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs="+", action=LayoutAction, metavar="LABEL_OR_DEF",
                        help="a label and its stage DEFs in order, each DEF optionally as STAGE=PATH")
    parser.add_argument("--flow", nargs="+", action=LayoutAction, metavar="LABEL_FOLDER_STAGE",
                        help="a label, a flow folder and its stage names in order")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-prefix", default=HOLD_PREFIX)
    parser.add_argument("--report", help="plain tables, for the run record")
    parser.add_argument("--table", help="reStructuredText tables, for the documents")
    parser.add_argument("--source", help="what the tables were measured on, for the generated note")
    args = parser.parse_args()
    layouts = getattr(args, "layouts", None)
    if not layouts:
        parser.error("give at least one --layout or --flow")

    stage_rows = []
    hold_rows = []
    try:
        for lef in args.lef:
            if not os.path.isfile(lef):
                raise InputError(f"cannot read LEF {lef}")
        for _, entries in layouts:
            for _, path in entries:
                try:
                    open(path).close()
                except OSError as error:
                    raise InputError(f"cannot read DEF {path}: {error.strerror}")
        sizes, classes = lef_sizes(args.lef)
        if not sizes:
            raise InputError("no MACRO with a SIZE in the LEF files given")
        for label, entries in layouts:
            rows, hold = measure_layout(label, entries, sizes, classes, args.hold_prefix)
            stage_rows += rows
            hold_rows.append(hold)
    except InputError as error:
        print(f"AREA STAGES FAIL: {error}")
        return 1

    stage_note, hold_note = notes(stage_rows, args.hold_prefix)
    lines = ["Standard-cell area by stage", ""]
    lines += plain_table(STAGE_COLUMNS, [stage_cells(row, False) for row in stage_rows])
    lines += ["", "Delay and hold cells at the final stage", ""]
    lines += plain_table(HOLD_COLUMNS, [hold_cells(hold, False) for hold in hold_rows])
    for hold in hold_rows:
        lines.append("")
        lines.append(f"Hold cells of {hold['layout']} into each macro")
        for macro, count in sorted(hold["by_macro"].items()):
            lines.append(f"  {macro:<40} {count:>6}")
        if not hold["by_macro"]:
            lines.append("  none")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    if args.table:
        source = args.source or "the stage DEF files of " + ", ".join(label for label, _ in layouts)
        text = ["..", f"   Generated by scripts/area_stages.py from {source}.", "   Do not edit.", "",
                "The standard-cell area of each layout stage is given in the following table.", ""]
        text += list_table("Standard-cell area by stage", STAGE_COLUMNS,
                           [stage_cells(row, True) for row in stage_rows])
        text += ["", textwrap.fill(stage_note, 78, break_on_hyphens=False), "",
                 "The delay and hold cells of each layout at its final stage are given in the",
                 "following table.", ""]
        text += list_table("Delay and hold cells at the final stage", HOLD_COLUMNS,
                           [hold_cells(hold, True) for hold in hold_rows])
        text += ["", textwrap.fill(hold_note, 78, break_on_hyphens=False)]
        with open(args.table + ".tmp", "w") as table:
            table.write("\n".join(text) + "\n")
        os.replace(args.table + ".tmp", args.table)
        print(f"written {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
