#!/usr/bin/env python3
# ============================================================================
# test_area_stages.py : area by stage on small layouts, bad ones among them
# ============================================================================
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "area")
LEF = os.path.join(CASES, "cells.lef")
SOURCE = "the area cases"

# The good layout's figures, worked out by hand from the case LEF. The core
# is 250 sites of 0.48 um by 10 rows of 3.78 um, 120 x 37.8 = 4536 um2, and
# the band's top leaves 0.535 x 4536 = 2426.76 um2 for cells and the 800 um2
# macro. Cells are 3.78 um high, so an area is 3.78 times the widths:
#   1_synth      3 plain flops 12.96, 2 inverters 1.44, buffer and tie 1.92
#                (55.2 um) = 172.368
#   2_floorplan  the flops swapped for scan flops of 16.8 (66.96 um) = 215.9136
#   3_place      a hold delay cell 4.32 and a diode 1.44 (72.72 um) = 237.6864,
#                fillers and decap left out
#   7_final      hold buffers 1.92 twice, a buffer 2.4, hold delay cells 4.32
#                and 3.84, a delay cell 4.32 (81.6 um) = 308.448
# Utilization is (area + 800) / 4536 and the room 1626.76 less the area.
# The second layout takes the floorplan and the final stage alone, so its
# growth is 308.448 - 215.9136 = 92.5344, or 42.86 %.
GOOD_STAGES = [
    ["good", "1_synth*", "7", "0", "0", "172.37", "21.44 %", "--", "--", "1454.39"],
    ["good", "2_floorplan", "7", "0", "0", "215.91", "22.40 %", "43.55", "+25.26 %", "1410.85"],
    ["good", "3_place", "9", "1", "1", "237.69", "22.88 %", "21.77", "+10.08 %", "1389.07"],
    ["good", "7_final", "15", "1", "5", "308.45", "24.44 %", "70.76", "+29.77 %", "1318.31"],
    ["again", "good_2_floorplan", "7", "0", "0", "215.91", "22.40 %", "--", "--", "1410.85"],
    ["again", "good_7_final", "15", "1", "5", "308.45", "24.44 %", "92.53", "+42.86 %", "1318.31"],
]

# Delay cells hold1, hold3, hold4 and the capture delay (16.8 um) = 63.504,
# hold cells hold1 to hold5 (16.32 um) = 61.6896. hold1 drives the macro's
# address, hold2 reaches its data through rebuffer3 and hold3, hold4 takes
# the macro's output to a flop, and hold5 reaches the macro's enable only
# through an inverter, which ends the trace.
GOOD_HOLDS = [
    ["good", "7_final", "4", "63.50", "5", "61.69", "3", "2"],
    ["again", "good_7_final", "4", "63.50", "5", "61.69", "3", "2"],
]

GOOD_TABLE_STAGES = [
    ["Layout", "Stage", "Cells", "Diodes", "Hold cells", "Area (um2)", "Utilization", "Growth (um2)", "Growth",
     "Room (um2)"],
    ["good", "1_synth *", "7", "0", "0", "172", "21.44 %", "--", "--", "1,454"],
    ["good", "2_floorplan", "7", "0", "0", "216", "22.40 %", "44", "+25.26 %", "1,411"],
    ["good", "3_place", "9", "1", "1", "238", "22.88 %", "22", "+10.08 %", "1,389"],
    ["good", "7_final", "15", "1", "5", "308", "24.44 %", "71", "+29.77 %", "1,318"],
    ["again", "good_2_floorplan", "7", "0", "0", "216", "22.40 %", "--", "--", "1,411"],
    ["again", "good_7_final", "15", "1", "5", "308", "24.44 %", "93", "+42.86 %", "1,318"],
]
GOOD_TABLE_HOLDS = [
    ["Layout", "Stage", "Delay cells", "Delay area (um2)", "Hold cells", "Hold area (um2)", "Into macros", "Other"],
    ["good", "7_final", "4", "64", "5", "62", "3", "2"],
    ["again", "good_7_final", "4", "64", "5", "62", "3", "2"],
]


def case(name):
    return os.path.join(CASES, name)


GOOD_LAYOUTS = ["--layout", "good", "1_synth=" + case("good_1_synth.def"),
                "2_floorplan=" + case("good_2_floorplan.def"), "3_place=" + case("good_3_place.def"),
                "7_final=" + case("good_7_final.def"),
                "--flow", "again", CASES, "good_2_floorplan", "good_7_final"]

# Each bad input: its options and the reason that the run must give.
BAD_CASES = [
    ("missing master", ["--layout", "x", case("bad_master.def")],
     f"{case('bad_master.def')}: 1 instance of a master in no LEF given, such as u_x of sg13g2_nand9_1"),
    ("no rows", ["--layout", "x", case("bad_no_rows.def")],
     f"{case('bad_no_rows.def')}: the DEF has no rows"),
    ("missing DEF", ["--layout", "x", case("good_2_floorplan.def"), case("absent.def")],
     f"cannot read DEF {case('absent.def')}: No such file or directory"),
    ("die the reader cannot take", ["--layout", "x", case("bad_die.def")],
     f"{case('bad_die.def')}: the DEF reader stopped ('NoneType' object has no attribute 'groups')"),
    ("no components", ["--layout", "x", case("bad_no_components.def")],
     f"{case('bad_no_components.def')}: the DEF has no components"),
    ("cut-off COMPONENTS section", ["--layout", "x", case("bad_truncated.def")],
     f"{case('bad_truncated.def')}: no complete COMPONENTS section"),
    ("component count", ["--layout", "x", case("bad_count.def")],
     f"{case('bad_count.def')}: COMPONENTS declares 4, 3 read"),
    ("master without a class", ["--layout", "x", case("bad_unclassed.def")],
     f"{case('bad_unclassed.def')}: master sg13g2_unclassed_1 has no CLASS in the LEF"),
    ("netlist alone", ["--layout", "x", case("good_1_synth.def")],
     "layout x: no stage has rows to give the core"),
    ("final stage without nets", ["--layout", "x", case("good_2_floorplan.def"), case("good_3_place.def")],
     f"{case('good_3_place.def')}: no NETS section, so the hold cells cannot be traced"),
    ("hold cell on no net", ["--layout", "x", case("bad_hold_open.def")],
     f"{case('bad_hold_open.def')}: hold cell hold1 drives no net"),
    ("hold cell of another kind", ["--layout", "x", case("bad_hold_kind.def")],
     f"{case('bad_hold_kind.def')}: hold cell hold7 is a sg13g2_inv_1, not a buffer or delay cell"),
    ("stage named twice", ["--layout", "x", case("good_7_final.def"), case("good_7_final.def")],
     "layout x names a stage twice"),
    ("missing LEF", ["--lef", case("absent.lef"), "--layout", "x", case("good_7_final.def")],
     f"cannot read LEF {case('absent.lef')}"),
]


def run(options, table=None, report=None):
    command = [sys.executable, os.path.join(ROOT, "scripts", "area_stages.py")]
    if "--lef" not in options:
        command += ["--lef", LEF]
    command += options + ["--source", SOURCE]
    if table:
        command += ["--table", table]
    if report:
        command += ["--report", report]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def plain_rows(text, title):
    """Rows of the plain table under its title, split on runs of spaces."""
    lines = text.splitlines()
    if title not in lines:
        return None
    start = lines.index(title) + 4
    rows = []
    for line in lines[start:]:
        if not line.strip():
            break
        rows.append(re.split(r"\s{2,}", line.strip()))
    return rows


def rst_tables(path):
    """Titles and rows of every table in the file, parsed by docutils,
    which stops on any warning."""
    from docutils import nodes
    from docutils.core import publish_doctree

    text = open(path).read()
    doctree = publish_doctree(text, settings_overrides={"halt_level": 2, "report_level": 5})
    tables = []
    for table in doctree.traverse(nodes.table):
        title = table.next_node(nodes.title)
        rows = [[entry.astext() for entry in row.traverse(nodes.entry)] for row in table.traverse(nodes.row)]
        tables.append((title.astext() if title else None, rows))
    return text, tables


def check_good():
    problems = []
    with tempfile.TemporaryDirectory() as work:
        table = os.path.join(work, "area_table.inc")
        report = os.path.join(work, "area.rpt")
        result = run(GOOD_LAYOUTS, table, report)
        if result.returncode != 0:
            problems.append(f"exit code {result.returncode}, expected 0")

        stages = plain_rows(result.stdout, "Standard-cell area by stage")
        holds = plain_rows(result.stdout, "Delay and hold cells at the final stage")
        if stages != GOOD_STAGES:
            problems.append(f"stage rows {stages}, expected {GOOD_STAGES}")
        if holds != GOOD_HOLDS:
            problems.append(f"hold rows {holds}, expected {GOOD_HOLDS}")
        for label in ("good", "again"):
            lines = result.stdout.splitlines()
            title = f"Hold cells of {label} into each macro"
            if title not in lines or lines[lines.index(title) + 1].split() != ["u_mem", "3"]:
                problems.append(f"no line 'u_mem 3' under '{title}'")

        if not os.path.isfile(report):
            problems.append("no report written")
        elif open(report).read().strip() not in result.stdout:
            problems.append("the report differs from the printed tables")

        if not os.path.isfile(table):
            problems.append("no table written")
        else:
            try:
                text, tables = rst_tables(table)
            except ImportError:
                problems.append("docutils is missing, so the table cannot be parsed")
                tables = None
            except Exception as error:
                problems.append(f"the table is not valid reStructuredText: {error}")
                tables = None
            if tables is not None:
                header = ["..", f"   Generated by scripts/area_stages.py from {SOURCE}.", "   Do not edit."]
                if text.splitlines()[:3] != header:
                    problems.append(f"generated note {text.splitlines()[:3]}, expected {header}")
                expected = [("Standard-cell area by stage", GOOD_TABLE_STAGES),
                            ("Delay and hold cells at the final stage", GOOD_TABLE_HOLDS)]
                if tables != expected:
                    problems.append(f"tables {tables}, expected {expected}")
                flat = " ".join(text.replace("``", "").split())
                if "utilization is taken against the core of 2_floorplan" not in flat:
                    problems.append("the note on the synthesis stage's core is missing")

    if problems:
        for problem in problems:
            print(f"FAIL good layout: {problem}")
        print(result.stdout + result.stderr)
        return False
    print("PASS good layout: six stage rows, two hold rows and the reStructuredText tables as worked out")
    return True


def check_bad(title, options, reason):
    problems = []
    with tempfile.TemporaryDirectory() as work:
        table = os.path.join(work, "area_table.inc")
        with open(table, "w") as old:
            old.write("kept\n")
        result = run(options, table)
        if result.returncode != 1:
            problems.append(f"exit code {result.returncode}, expected 1")
        lines = [line for line in result.stdout.splitlines() if line.startswith("AREA STAGES FAIL")]
        if lines != [f"AREA STAGES FAIL: {reason}"]:
            problems.append(f"reason {lines}, expected 'AREA STAGES FAIL: {reason}'")
        if "Standard-cell area by stage" in result.stdout:
            problems.append("a table printed on a failed run")
        if open(table).read() != "kept\n":
            problems.append("the table file was written on a failed run")
    if problems:
        for problem in problems:
            print(f"FAIL {title}: {problem}")
        print(result.stdout + result.stderr)
        return False
    print(f"PASS {title}: exit 1, {reason}")
    return True


def main():
    results = [check_good()] + [check_bad(*bad) for bad in BAD_CASES]
    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} area cases passed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
