#!/usr/bin/env python3
# ============================================================================
# test_bench_cases.py : bench cases written again against the committed ones
# ============================================================================
"""Runs the case generator into folders under the build folder, once with
the release's bins and once with the grade's, and compares each folder file
by file with the committed one. A file missing on either side or differing
in one byte fails.

The comparison must also fail on a copy of the release's cases in which
workload.par.hex is replaced by tests/cases/bench_compare/workload.par.hex,
whose bin count differs in one word, and on copies with a file taken out
or added. Each of these must be reported as that fault alone."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "gen" / "bench_cases.py"
RELEASE_CASES = ROOT / "tests" / "cases" / "bench"
BAD_INPUT = ROOT / "tests" / "cases" / "bench_compare" / "workload.par.hex"
BAD_LINE = 3


def generate(folder, bins=None):
    if folder.exists():
        shutil.rmtree(folder)
    command = [sys.executable, "-B", str(GENERATOR), "--out", str(folder)]
    if bins is not None:
        command += ["--bins", bins]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def files_in(folder):
    return {path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file()}


def first_difference(written, committed):
    """Line number of the first line that differs, counted from 1."""
    written_lines = written.read_bytes().split(b"\n")
    committed_lines = committed.read_bytes().split(b"\n")
    for number, (new, old) in enumerate(zip(written_lines, committed_lines), start=1):
        if new != old:
            return number
    return min(len(written_lines), len(committed_lines)) + 1


def compare(written, committed):
    """Faults of a written folder against the committed one, one line each."""
    if not committed.is_dir() or not files_in(committed):
        return [f"the committed folder {committed} holds no files"]
    if not written.is_dir() or not files_in(written):
        return [f"the written folder {written} holds no files"]
    new = files_in(written)
    old = files_in(committed)
    faults = [f"{name}: missing from the written folder" for name in sorted(old - new)]
    faults += [f"{name}: not in the committed folder" for name in sorted(new - old)]
    for name in sorted(new & old):
        if (written / name).read_bytes() != (committed / name).read_bytes():
            faults.append(f"{name}: differs at line {first_difference(written / name, committed / name)}")
    return faults


def check_generated(work, name, committed, bins=None):
    folder = work / name
    status, output = generate(folder, bins)
    if status != 0:
        print(f"FAIL {name}: the generator exited with {status}")
        print(output)
        return False
    faults = compare(folder, committed)
    for fault in faults:
        print(f"FAIL {name}: {fault}")
    if faults:
        return False
    print(f"PASS {name}: {len(files_in(folder))} files equal to {committed.relative_to(ROOT)}")
    return True


def check_refused(name, written, expected):
    """The comparison of a bad copy must give exactly the expected fault."""
    faults = compare(written, RELEASE_CASES)
    if faults != [expected]:
        print(f"FAIL {name}: the comparison gave {faults or 'no fault'}, expected only '{expected}'")
        return False
    print(f"PASS {name}: refused with '{expected}'")
    return True


def check_bad_inputs(work):
    # The bad input must differ from the release's file in its bin count alone.
    original = RELEASE_CASES / BAD_INPUT.name
    if not BAD_INPUT.is_file() or not original.is_file():
        print(f"FAIL bad input: {BAD_INPUT.relative_to(ROOT)} or {original.relative_to(ROOT)} is missing")
        return False
    bad_lines = BAD_INPUT.read_text().splitlines()
    good_lines = original.read_text().splitlines()
    changed = [number for number, (bad, good) in enumerate(zip(bad_lines, good_lines), start=1) if bad != good]
    if len(bad_lines) != len(good_lines) or changed != [BAD_LINE]:
        print(f"FAIL bad input: it differs at lines {changed}, expected line {BAD_LINE} alone")
        return False

    copy = work / "bad"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(RELEASE_CASES, copy)
    if compare(copy, RELEASE_CASES):
        print("FAIL bad input: an untouched copy of the release's cases already differs")
        return False

    results = []
    shutil.copy(BAD_INPUT, copy / BAD_INPUT.name)
    results.append(check_refused("one word changed", copy, f"{BAD_INPUT.name}: differs at line {BAD_LINE}"))
    shutil.copy(original, copy / BAD_INPUT.name)

    (copy / "idle.acc.hex").unlink()
    results.append(check_refused("file missing from the written folder", copy,
                                 "idle.acc.hex: missing from the written folder"))
    shutil.copy(RELEASE_CASES / "idle.acc.hex", copy / "idle.acc.hex")

    shutil.copy(BAD_INPUT, copy / "extra.par.hex")
    results.append(check_refused("file missing from the committed folder", copy,
                                 "extra.par.hex: not in the committed folder"))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the written cases")
    parser.add_argument("--grade-bins", required=True, help="the grade's bin pattern, as the generator takes it")
    parser.add_argument("--grade-cases", required=True, type=pathlib.Path, help="the grade's committed cases")
    args = parser.parse_args()

    work = args.work if args.work.is_absolute() else ROOT / args.work
    grade_cases = args.grade_cases if args.grade_cases.is_absolute() else ROOT / args.grade_cases
    work.mkdir(parents=True, exist_ok=True)
    results = [
        check_generated(work, "release", RELEASE_CASES),
        check_generated(work, "grade133", grade_cases, args.grade_bins),
        check_bad_inputs(work),
    ]
    passed = all(results)
    print("BENCH CASES PASS" if passed else "BENCH CASES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
