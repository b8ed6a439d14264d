#!/usr/bin/env python3
# ============================================================================
# test_spare_plan.py : spare plan count and clock rules on small layouts
# ============================================================================
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "spare")
KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT_REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(KIT_REF, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
        os.path.join(CASES, "plan_fill.lef")]

ADDED_LINE = re.compile(r"^SPARE plan added \d+ cells, \d+ um2, utilization ([\d.]+)% \(at most ([\d.]+)%\)$", re.M)

# ---------------------------------------------------------------- cases
# plan_room holds 335.664 um2 of cells in a core of 477,600.88 um2 (0.0703%).
# A group is 172.368 um2 and a flop 63.504 um2. The rules want four groups:
# g01 (west) and g03 (east) for the control flops, g04 for the two far
# cells, and g02 up to the planned count. One group with its flop takes
# 235.87 um2, the two control groups with two flops 471.74, three groups
# with two flops 644.11 and all four 816.48. The band tops below, less the
# 0.02% margin, leave about 730, 560, 350 and 100 um2. Only a branch of the
# tree lies near g02 and no clock net near g04, so under the register rule
# neither gets a flop.
#
# In plan_clock_gate every clock net near the one group reaches the macro
# gate of wgt0 or lies below it, and the only register leaf is 180 um away.
# The register rule must refuse all four nets.
#
# Each case: name, layout, options, exit code, groups with a flop (None:
# no plan is written), other groups, report lines.
ROOM = ["--groups", "4", "--count-rule", "room"]
CASES_EXPECTED = [
    ("room_planned", "plan_room", ["--groups", "4"], 0, ["g01", "g02"], ["g03", "g04"],
     ["SPARE plan groups 4: 2 for control flops within 130 um, 1 more for every cell within 280 um, "
      "1 more up to the planned count", "SPARE PLAN PASS"]),
    ("room_full", "plan_room", ROOM, 0, ["g01", "g02"], ["g03", "g04"],
     ["SPARE plan rules want 4 groups (2 for control flops, 1 for every cell, 1 up to the planned count) "
      "and 2 spare flops, 816 um2", ": 4 groups fit, 2 of 2 control, 1 of 1 cover, 1 of 1 more", "SPARE PLAN PASS"]),
    ("room_three", "plan_room", ROOM + ["--utilization-max", "0.2431"], 0, ["g01", "g02"], ["g03"],
     ["SPARE plan room 730 um2 under 0.2231% (band top 0.2431% less 0.02%): 3 groups fit, "
      "2 of 2 control, 1 of 1 cover, 0 of 1 more", "SPARE plan cover cells 300 um: met", "SPARE PLAN PASS"]),
    ("room_control", "plan_room", ROOM + ["--utilization-max", "0.2075"], 0, ["g01", "g02"], [],
     [": 2 groups fit, 2 of 2 control, 0 of 1 cover, 0 of 1 more",
      "SPARE plan cover control flops 150 um: met",
      "SPARE plan cover cells 300 um: not met, 2 beyond 280 um",
      "SPARE PLAN SHORT: cells 300 um not met (2 of 10)"]),
    ("room_one", "plan_room", ROOM + ["--utilization-max", "0.1636"], 0, ["g01"], [],
     [": 1 groups fit, 1 of 2 control, 0 of 1 cover, 0 of 1 more",
      "SPARE plan cover control flops 150 um: not met, 2 beyond 130 um",
      "SPARE PLAN SHORT: only 1 of the 2 control groups fit"]),
    ("room_none", "plan_room", ROOM + ["--utilization-max", "0.1112"], 0, [], [],
     [": 0 groups fit, 0 of 2 control", "SPARE plan cover cells to a spare flop 450 um: not met, 10 beyond 430 um, "
      "10 in all, no point", "SPARE PLAN SHORT: only 0 of the 2 control groups fit"]),
    ("room_over", "plan_room", ROOM + ["--utilization-max", "0.08"], 1, [], [],
     ["SPARE PLAN FAIL: utilization 0.07% over 0.06%"]),
    ("register_planned", "plan_room", ["--groups", "4", "--clock-rule", "register"], 0, ["g01", "g03"], ["g02", "g04"],
     ["SPARE plan clock rule register: 2 leaves of the register tree with at most seven sinks, 1 other clock nets",
      "SPARE plan groups with no register-tree leaf within 100 um, so no flop: g02 g04", "SPARE PLAN PASS"]),
    ("gate_any", "plan_clock_gate", ["--groups", "1"], 0, ["g01"], [],
     ["SPARE plan spare flops 1: 1 needed for every cell within 430 um, 1 groups with a clock net of at most "
      "seven sinks within 100 um", "SPARE PLAN PASS"]),
    ("gate_register", "plan_clock_gate", ["--groups", "1", "--clock-rule", "register"], 1, None, None,
     ["SPARE PLAN FAIL: 12 spare flop bins and no point to reach them"]),
    ("gate_register_room", "plan_clock_gate", ["--groups", "1", "--clock-rule", "register", "--count-rule", "room"],
     0, [], ["g01"],
     ["SPARE plan clock rule register: 1 leaves of the register tree with at most seven sinks, 4 other clock nets",
      "SPARE plan groups with no register-tree leaf within 100 um, so no flop: g01",
      "SPARE PLAN SHORT: cells to a spare flop 450 um not met (12 of 12)"]),
]


def check(name, layout, options, exit_code, flops, others, texts, folder):
    plan = os.path.join(folder, name + ".txt")
    command = [sys.executable, os.path.join(ROOT, "eco", "spare", "spare_plan.py"),
               "--def", os.path.join(CASES, layout + ".def"), "--free-um2", "100",
               "--plan", plan, "--report", os.path.join(folder, name + ".rpt")]
    for lef in LEFS:
        command += ["--lef", lef]
    result = subprocess.run(command + options, capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    problems = []
    if result.returncode != exit_code:
        problems.append(f"exit code {result.returncode}, expected {exit_code}")
    if "Traceback" in result.stderr:
        problems.append("the plan crashed")

    if flops is None:
        if os.path.exists(plan):
            problems.append("a plan was written")
    elif not os.path.exists(plan):
        problems.append("no plan written")
    else:
        groups = {}
        for line in open(plan):
            words = line.split()
            if words and words[0] == "group":
                groups[words[1]] = words[4] == "1"
        with_flop = sorted(group for group, flop in groups.items() if flop)
        without = sorted(group for group, flop in groups.items() if not flop)
        if with_flop != flops or without != others:
            problems.append(f"groups with a flop {with_flop}, without {without}; expected {flops} and {others}")

    # The plan must never pass the band's top, with its margin.
    for utilization, limit in ADDED_LINE.findall(result.stdout):
        if float(utilization) > float(limit) and exit_code == 0:
            problems.append(f"utilization {utilization}% over {limit}%")
    if flops is not None and not ADDED_LINE.search(result.stdout):
        problems.append("no utilization line")

    for text in texts:
        if text not in output:
            problems.append(f"not reported: {text}")
    if exit_code == 0 and "SPARE PLAN FAIL" in result.stdout:
        problems.append("a failure reported")

    if problems:
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        print(output)
        return False
    verdict = [line for line in output.splitlines() if line.startswith("SPARE PLAN")]
    print(f"PASS {name}: exit {result.returncode}, flops in {' '.join(flops or []) or 'none'}, "
          f"{verdict[-1] if verdict else 'no verdict'}")
    return True


def main():
    for lef in LEFS:
        if not os.path.isfile(lef):
            print(f"FAIL: the LEF {lef} is missing")
            return 1
    with tempfile.TemporaryDirectory() as folder:
        results = [check(*case, folder) for case in CASES_EXPECTED]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
