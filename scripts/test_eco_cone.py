#!/usr/bin/env python3
# ============================================================================
# test_eco_cone.py : the ECO netlist patch on small test netlists
# ============================================================================
"""Runs eco/eco_cone.py on the netlists of tests/cases/eco: a change of one
term must give a patch of one gate, a change that no gate reaches must give
copied cones, and a layout whose logic differs from its synthesis must be
refused."""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco"
LIBERTY = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def run(new, layout, folder):
    out = pathlib.Path(folder)
    command = [sys.executable, "-B", str(ROOT / "eco" / "eco_cone.py"),
               "--old", str(CASES / "old.v"), "--new", str(CASES / new), "--layout", str(CASES / layout),
               "--liberty", str(LIBERTY), "--prefix", "eco",
               "--tcl", str(out / "edits.tcl"), "--report", str(out / "cone.rpt"),
               "--added", str(out / "added.txt"), "--removed", str(out / "removed.txt"),
               "--nets", str(out / "nets.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    edits = (out / "edits.tcl").read_text() if (out / "edits.tcl").exists() else ""
    return result.returncode, result.stdout + result.stderr, edits


def main():
    failures = []
    checks = 0

    with tempfile.TemporaryDirectory() as folder:
        status, log, edits = run("new.v", "layout.v", folder)
        checks += 1
        expected = ["make_instance eco_cell_0 sg13g2_and2_1", "connect_pin {n4} eco_cell_0/A",
                    "connect_pin {rc} eco_cell_0/B", "connect_pin {eco_net_0} {rq$_DFF_PN0_/D}"]
        if status != 0 or "ECO strategy       n4 and rc" not in log or \
                any(line not in edits.splitlines() for line in expected) or edits.count("make_instance") != 1:
            failures.append(f"one term: expected a patch of one gate on n4, got exit {status}:\n{log}{edits}")

    with tempfile.TemporaryDirectory() as folder:
        status, log, edits = run("new_cone.v", "layout.v", folder)
        checks += 1
        if status != 0 or "ECO strategy       cone" not in log or edits.count("make_instance") < 2 or \
                "ECO self_check     18 of 18" not in log:
            failures.append(f"new function: expected copied cones, got exit {status}:\n{log}{edits}")

    with tempfile.TemporaryDirectory() as folder:
        status, log, edits = run("new.v", "layout_bad.v", folder)
        checks += 1
        if status == 0 or "differs from the frozen synthesis" not in log:
            failures.append(f"bad layout: expected a refusal, got exit {status}:\n{log}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test_eco_cone: {checks} checks, {checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
