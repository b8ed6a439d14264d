#!/usr/bin/env python3
# ============================================================================
# test_eco_cone.py : the ECO netlist patch on small test netlists
# ============================================================================
"""Runs eco/eco_cone.py on the netlists of tests/cases/eco: a change of one
term must give a patch of one gate, a change that no gate reaches must give
copied cones, and a layout whose logic differs from its synthesis must be
refused. Its prover must tell a register loaded with the AND of 16 inputs
from one loaded with 0, which the random patterns can miss, and prove two
forms of that AND equal.

On the spare netlists (spare*.v, placed by spare*.def) the patch must be
carried by free spares within reach, with no cell added: the spare of the
same function, a NAND2 with a spare inverter where that spare is used, the
other group's spare where both lie within reach, and three cells of copied
cones together. Spares beyond reach and a DEF of another netlist must be
refused with no edits left. Every edit file is applied to the netlist,
and its undo must give the netlist back exactly."""

import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
LIBERTY = KIT / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
LEF = KIT / "lef/sg13g2_stdcell.lef"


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


def run_map(new, layout, spare_def, folder):
    out = pathlib.Path(folder)
    command = [sys.executable, "-B", str(ROOT / "eco" / "eco_cone.py"),
               "--old", str(CASES / "old.v"), "--new", str(CASES / new), "--layout", str(CASES / layout),
               "--liberty", str(LIBERTY), "--prefix", "eco", "--spare-def", str(CASES / spare_def),
               "--lef", str(LEF), "--map-dir", str(out / "map"), "--report", str(out / "cone.rpt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out / "map"


EDIT = re.compile(r"(make_net|delete_net) \{(\S+)\}$|(connect_pin|disconnect_pin) \{(\S+)\} \{(\S+)/(\w+)\}$")


def apply_tcl(netlist, path):
    """Applies an edit file to {instance: {pin: net}}; gives the nets whose pins
    changed, and raises on a command it does not know or a pin not where the
    command expects it."""
    changed = set()
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        match = EDIT.match(line)
        if match is None:
            raise ValueError(f"{path.name}: not a netlist edit: {line}")
        net_command, made, pin_command, net, instance, pin = match.groups()
        if net_command:
            changed.add(made)
            continue
        pins = netlist[instance]
        if pin_command == "connect_pin":
            if pin in pins:
                raise ValueError(f"{path.name}: {instance}/{pin} is on {pins[pin]} already")
            pins[pin] = net
        else:
            if pins.get(pin) != net:
                raise ValueError(f"{path.name}: {instance}/{pin} is not on {net}")
            del pins[pin]
        changed.add(net)
    return changed


def check_mappings(layout, folder):
    """Every mapping: no cell made or deleted, its net list complete, its undo
    exact. Gives the candidates' rows and the netlist after each edit file."""
    sys.path.insert(0, str(ROOT / "eco"))
    import eco_cone
    original = {i: dict(p) for i, (_, p) in eco_cone.Netlist(str(CASES / layout)).cells.items()}
    rows = [line.split() for line in (folder / "candidates.txt").read_text().splitlines()
            if not line.startswith("#")]
    problems = []
    patched = {}
    for row in rows:
        k = row[0]
        edits = (folder / f"edits_{k}.tcl").read_text()
        if "make_instance" in edits or "delete_instance" in edits:
            problems.append(f"mapping {k} makes or deletes a cell")
        netlist = {i: dict(p) for i, p in original.items()}
        try:
            changed = apply_tcl(netlist, folder / f"edits_{k}.tcl")
            patched[k] = {i: dict(p) for i, p in netlist.items()}
            apply_tcl(netlist, folder / f"undo_{k}.tcl")
        except (ValueError, KeyError) as error:
            problems.append(f"mapping {k}: {error}")
            continue
        if netlist != original:
            problems.append(f"undo_{k}.tcl does not give the netlist back")
        listed = set((folder / f"nets_{k}.txt").read_text().split())
        if listed != changed:
            problems.append(f"nets_{k}.txt lists {sorted(listed)}, the edits change {sorted(changed)}")
    if not rows:
        problems.append("no mapping written")
    return rows, patched, problems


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

    # ------------------------------------------------------------ spare mapping
    with tempfile.TemporaryDirectory() as folder:
        status, log, out = run_map("new.v", "spare.v", "spare_near.def", folder)
        checks += 1
        rows, patched, problems = check_mappings("spare.v", out) if status == 0 else ([], {}, ["failed"])
        same = [row for row in rows if row[1] == "spare_g01_nand2b"]
        carried = patched.get(same[0][0], {}) if same else {}
        if problems or not same or same[0][2] != "eco_cell_0=sg13g2_nand2b_2" or \
                carried.get("spare_g01_nand2b") != {"A_N": "n2", "B": "rc", "Y": "eco_net_0"} or \
                carried.get("_4_", {}).get("A") != "eco_net_0":
            failures.append(f"same function: expected spare_g01_nand2b between n2, rc and _4_/A, "
                            f"got exit {status} {problems}:\n{log}{rows}")

    with tempfile.TemporaryDirectory() as folder:
        status, log, out = run_map("new.v", "spare_used.v", "spare_used.def", folder)
        checks += 1
        rows, patched, problems = check_mappings("spare_used.v", out) if status == 0 else ([], {}, ["failed"])
        wrong = [row for row in rows if not row[2].startswith("eco_cell_0=sg13g2_nand2_1+inverted_A_N") or
                 "spare_g01_nand2b" in row[1] or "spare_g02" in row[1]]
        carried = patched.get("1", {})
        inverter = [i for i in ("spare_g01_inv0", "spare_g01_inv1") if carried.get(i, {}).get("A") == "n2"]
        nand = carried.get("spare_g01_nand0", {})
        if problems or wrong or not inverter or nand.get("Y") != "eco_net_0" or \
                sorted([nand.get("A"), nand.get("B")]) != sorted([carried[inverter[0]].get("Y"), "rc"]):
            failures.append(f"inverter: expected spare_g01_nand0 with a spare inverter on n2, "
                            f"got exit {status} {problems}:\n{log}{rows}")

    with tempfile.TemporaryDirectory() as folder:
        status, log, out = run_map("new.v", "spare_used.v", "spare_used_near.def", folder)
        checks += 1
        rows, patched, problems = check_mappings("spare_used.v", out) if status == 0 else ([], {}, ["failed"])
        other = [row for row in rows if row[1] == "spare_g02_nand2b" and row[2] == "eco_cell_0=sg13g2_nand2b_2"]
        if problems or not other or any("spare_g01_nand2b" in row[1] for row in rows):
            failures.append(f"used spare: expected spare_g02_nand2b and never spare_g01_nand2b, "
                            f"got exit {status} {problems}:\n{log}{rows}")

    with tempfile.TemporaryDirectory() as folder:
        (pathlib.Path(folder) / "map").mkdir()
        (pathlib.Path(folder) / "map" / "edits_1.tcl").write_text("# from an earlier run\n")
        status, log, out = run_map("new.v", "spare.v", "spare_far.def", folder)
        checks += 1
        left = sorted(p.name for p in out.iterdir() if re.match(r"(edits|undo|nets)_|candidates", p.name))
        if status != 1 or "eco_cell_0" not in log or "sg13g2_nand2b_1" not in log or left:
            failures.append(f"out of reach: expected exit 1 naming eco_cell_0 and its cell with no edits, "
                            f"got exit {status}, files {left}:\n{log}")

    with tempfile.TemporaryDirectory() as folder:
        status, log, out = run_map("new.v", "spare.v", "spare_used.def", folder)
        checks += 1
        if status != 1 or "disagree on which spares are free" not in log or "spare_g01_nand2b" not in log:
            failures.append(f"DEF of another netlist: expected a refusal, got exit {status}:\n{log}")

    with tempfile.TemporaryDirectory() as folder:
        status, log, out = run_map("new_cone.v", "spare_used.v", "spare_used_near.def", folder)
        checks += 1
        rows, patched, problems = check_mappings("spare_used.v", out) if status == 0 else ([], {}, ["failed"])
        carried = patched.get("1", {})
        drivers = {net: instance for instance, pins in carried.items() for pin, net in pins.items()
                   if pin in ("X", "Y") and instance.startswith("spare_")}
        if problems or carried.get("rq$_DFF_PN0_", {}).get("D") != "eco_net_0" or \
                any(f"eco_net_{i}" not in drivers for i in range(3)) or \
                any(len(row[2].split(";")) != 3 for row in rows):
            failures.append(f"copied cones: expected three cells on spares before rq, "
                            f"got exit {status} {problems}:\n{log}{rows}")

    sys.path.insert(0, str(ROOT / "eco"))
    import eco_cone
    library = eco_cone.Library([str(LIBERTY)], [])

    # carriers from the Liberty functions: inverters needed on the core's inputs
    checks += 1
    inverted = {(cell, core): sorted(len(i) for _, i in eco_cone.carrier_forms(library, cell, "Y", core, 2))
                for cell, core in (("sg13g2_nor2b_1", "sg13g2_nor2b_2"), ("sg13g2_nor2b_1", "sg13g2_nor2_1"),
                                   ("sg13g2_nor2b_1", "sg13g2_nand2_1"), ("sg13g2_nand2_1", "sg13g2_nor2_1"))}
    if inverted != {("sg13g2_nor2b_1", "sg13g2_nor2b_2"): [0], ("sg13g2_nor2b_1", "sg13g2_nor2_1"): [1],
                    ("sg13g2_nor2b_1", "sg13g2_nand2_1"): [], ("sg13g2_nand2_1", "sg13g2_nor2_1"): []}:
        failures.append(f"carrier forms: got {inverted}")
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
