#!/usr/bin/env python3
# ============================================================================
# test_spare_distance.py : spare distance figures on hand-placed layouts
# ============================================================================
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "spare")
CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                        "lef", "sg13g2_stdcell.lef")

RULE_LINE = re.compile(r"^rule (\S+)\s+limit\s+\S+ um\s+cells\s+(\d+)\s+worst\s+(.*?)\s+(PASS|FAIL)$", re.M)

# Worst straight-line distances in um, worked out by hand from the
# placements and the cell sizes (sg13g2_sdfrbpq_1 16.8 x 3.78). In the
# passing layout the BIST flop lies 95.76 by 50 from group 02 (108.03),
# the correlator flop 250 by 48.11 from group 01 (254.59), and rebuffer1
# 392.56 by 30 from the spare flop (393.70). Its 11-bit update register is
# no control register, so it is held to 300 um only. The far control flop
# lies 150 by 51.89 from group 01 (158.72), and the far cell 6.96 by 398.11
# from it (398.17). Expected rules give the worst distance, or the reason
# there is none.
CASES_EXPECTED = [
    ("distance_pass", 0,
     {"control_flops": (6, 108.03, "PASS"), "other_cells": (21, 254.59, "PASS"),
      "spare_flop": (27, 393.70, "PASS")},
     ["largest group spread 7.9 um (spare_g01)", "SPARE DISTANCE PASS"]),
    ("distance_control_far", 1,
     {"control_flops": (7, 158.72, "FAIL"), "other_cells": (21, 254.59, "PASS"),
      "spare_flop": (28, 393.70, "PASS")},
     ["SPARE DISTANCE FAIL: control_flops 158.7 um at u_core.u_regs.status_reg\\[0\\]$_DFF_PN0_"]),
    ("distance_cell_far", 1,
     {"control_flops": (6, 108.03, "PASS"), "other_cells": (22, 398.17, "FAIL"),
      "spare_flop": (28, 400.06, "PASS")},
     ["SPARE DISTANCE FAIL: other_cells 398.2 um at _005_"]),
    ("distance_no_flop", 1,
     {"control_flops": (6, 108.03, "PASS"), "other_cells": (21, 247.60, "PASS"),
      "spare_flop": (27, "no spare flop", "FAIL")},
     ["SPARE DISTANCE FAIL: spare_flop: no spare flop"]),
    ("distance_truncated", 1, {},
     ["SPARE DISTANCE FAIL: ", "no complete COMPONENTS section"]),
]


def check(name, exit_code, rules, texts):
    command = [sys.executable, os.path.join(ROOT, "scripts", "spare_distance.py"),
               "--def", os.path.join(CASES, name + ".def"), "--lef", CELL_LEF]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    problems = []
    if result.returncode != exit_code:
        problems.append(f"exit code {result.returncode}, expected {exit_code}")

    found = {rule: (int(cells), worst, verdict)
             for rule, cells, worst, verdict in RULE_LINE.findall(result.stdout)}
    if not rules and found:
        problems.append("rule lines on an input that cannot be read")
    for rule, (cells, worst, verdict) in rules.items():
        if rule not in found:
            problems.append(f"no line for rule {rule}")
            continue
        got_cells, got_worst, got_verdict = found[rule]
        if got_cells != cells:
            problems.append(f"{rule}: {got_cells} cells, expected {cells}")
        if got_verdict != verdict:
            problems.append(f"{rule}: {got_verdict}, expected {verdict}")
        if isinstance(worst, str):
            if worst not in got_worst:
                problems.append(f"{rule}: worst '{got_worst}', expected '{worst}'")
            continue
        value = re.match(r"([\d.]+) um", got_worst)
        if value is None or abs(float(value.group(1)) - worst) > 0.051:
            problems.append(f"{rule}: worst '{got_worst}', expected {worst:.2f} um")

    for text in texts:
        if text not in result.stdout:
            problems.append(f"not reported: {text}")

    if problems:
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        print(result.stdout + result.stderr)
        return False
    summary = ", ".join(f"{rule} {found[rule][1].split('  ')[0]} {found[rule][2]}" for rule in rules) or texts[-1]
    print(f"PASS {name}: exit {exit_code}, {summary}")
    return True


def main():
    if not os.path.isfile(CELL_LEF):
        print(f"FAIL: the standard-cell LEF {CELL_LEF} is missing")
        return 1
    results = [check(*case) for case in CASES_EXPECTED]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
