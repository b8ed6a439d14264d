#!/usr/bin/env python3
# ============================================================================
# test_eco_cone.py : the ECO netlist patch on small test netlists
# ============================================================================
"""Runs eco/eco_cone.py on the netlists of tests/cases/eco: a change of one
term must give a patch of one gate, a change that no gate reaches must give
copied cones, and a layout whose logic differs from its synthesis must be
refused. Its prover must tell a register loaded with the AND of 16 inputs
from one loaded with 0, which the random patterns can miss, and prove two
forms of that AND equal."""

import os
import pathlib
import shutil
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
        # rc joins n2 or n4, the nets that reach rq alone, in one gate
        patched = [line for line in edits.splitlines() if line.startswith("connect_pin {eco_net_0} ")]
        if status != 0 or "ECO cells_added    1" not in log or "ECO self_check     18 of 18" not in log or \
                edits.count("make_instance") != 1 or "connect_pin {rc} eco_cell_0/" not in edits or \
                patched not in (["connect_pin {eco_net_0} {_4_/A}"], ["connect_pin {eco_net_0} {rq$_DFF_PN0_/D}"]):
            failures.append(f"one term: expected a patch of one gate before rq, got exit {status}:\n{log}{edits}")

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

    sys.path.insert(0, str(ROOT / "eco"))
    import eco_cone
    library = eco_cone.Library([str(LIBERTY)], [])
    keys = {name: eco_cone.Keys(eco_cone.Netlist(str(CASES / f"{name}.v")), library)
            for name in ("rare_zero", "rare_all", "rare_all_b")}
    data = {name: key.netlist.cells["r$_DFF_PN0_"][1]["D"] for name, key in keys.items()}
    prover = eco_cone.Prover(shutil.which("z3") or "z3", 60)
    with tempfile.TemporaryDirectory() as folder:
        checks += 2
        if prover.equal([(keys["rare_zero"], data["rare_zero"], keys["rare_all"], data["rare_all"])],
                        f"{folder}/differ.smt2"):
            failures.append("prover: took a register loaded with 0 for one loaded with the AND of 16 inputs")
        if not prover.equal([(keys["rare_all"], data["rare_all"], keys["rare_all_b"], data["rare_all_b"])],
                            f"{folder}/equal.smt2"):
            failures.append("prover: did not prove two forms of the AND of 16 inputs equal")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test_eco_cone: {checks} checks, {checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
