#!/usr/bin/env python3
# ============================================================================
# test_spare_list.py : spare states and faults on hand-made layouts
# ============================================================================
import csv
import os
import subprocess
import sys
import tempfile

from test_spare_distance import CASES, CELL_LEF, ROOT

# Group 01 is complete. An ECO moved its NOR2B's inverted input to a register
# output and joined its output to _001_. Group 02's tie cell also holds an
# input of _002_. Every other spare is on its own tie nets.
USED = {
    "spare_g01_nor2b": "B_N=n_eco_select Y=n_eco_fix",
    "spare_g02_tie0": "L_LO=spare_g02_lo0 to _002_",
}
SPARE_COUNT = 23
FLOP = ("spare_g01_flop", "scan flop", "430.000", "205.670", "FS", "clknet_leaf_0_clk_core")

FAULTS = [
    "fault    spare_g01_inv0: cell sg13g2_inv_2 is no spare cell of the base",
    "fault    spare_g01_nor0: cell sg13g2_nand2_1, the base places sg13g2_nor2_1 there",
    "fault    spare_inv: not a spare name of the base",
    "fault    spare_g01_nand0: input B is on no net",
    "fault    spare_g01_flop: clock pin on no net",
]


def run(name, output):
    command = [sys.executable, os.path.join(ROOT, "scripts", "spare_list.py"),
               "--def", os.path.join(CASES, name + ".def"), "--lef", CELL_LEF, "--csv", output]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def report(name, problems, result, passed_text):
    if problems:
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        print(result.stdout + result.stderr)
        return False
    print(f"PASS {name}: {passed_text}")
    return True


def check_states(folder):
    output = os.path.join(folder, "list_case.csv")
    result = run("list_case", output)
    problems = []
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}, expected 0")
    if not os.path.isfile(output):
        return report("list_case", problems + ["no list written"], result, "")

    lines = open(output).read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    if not any("scripts/spare_list.py" in line for line in comments) or \
            not any("list_case.def" in line for line in comments):
        problems.append("the leading comments do not name the script and the DEF")
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if len(rows) != SPARE_COUNT:
        problems.append(f"{len(rows)} spares listed, expected {SPARE_COUNT}")

    for row in rows:
        expected = "used" if row["instance"] in USED else "free"
        if row["state"] != expected:
            problems.append(f"{row['instance']} is {row['state']}, expected {expected}")
        if row["instance"] in USED and row["connections"] != USED[row["instance"]]:
            problems.append(f"{row['instance']} connections '{row['connections']}', "
                            f"expected '{USED[row['instance']]}'")
    flop = [row for row in rows if row["instance"] == FLOP[0]]
    fields = ("instance", "function", "x_um", "y_um", "orientation", "clock_net")
    if not flop or tuple(flop[0][field] for field in fields) != FLOP:
        problems.append(f"spare flop listed as {flop[0] if flop else 'nothing'}, expected {FLOP}")
    if "SPARE LIST PASS: 23 spares, 2 used" not in result.stdout:
        problems.append("no PASS line with 23 spares and 2 used")

    return report("list_case", problems, result,
                  f"{len(rows)} spares, used {', '.join(sorted(USED))}, the rest free")


def check_refused(folder, name, texts):
    output = os.path.join(folder, name + ".csv")
    with open(output, "w") as stale:
        stale.write("left from an earlier run\n")
    result = run(name, output)
    problems = []
    if result.returncode != 1:
        problems.append(f"exit code {result.returncode}, expected 1")
    if os.path.exists(output):
        problems.append("a list is left in place")
    for text in texts + ["SPARE LIST FAIL: "]:
        if text not in result.stdout:
            problems.append(f"not reported: {text}")
    return report(name, problems, result, f"exit 1, no list, {len(texts)} expected faults")


def main():
    if not os.path.isfile(CELL_LEF):
        print(f"FAIL: the standard-cell LEF {CELL_LEF} is missing")
        return 1
    with tempfile.TemporaryDirectory(prefix="spare_list_") as folder:
        results = [
            check_states(folder),
            check_refused(folder, "list_no_spare", ["no spare instance"]),
            check_refused(folder, "list_faults", FAULTS),
        ]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
