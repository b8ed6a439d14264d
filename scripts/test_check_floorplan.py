#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py : the floorplan check must fail its bad case
# ============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")


def main():
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--def", os.path.join(CASES, "bad_floorplan.def"),
               "--chains", os.path.join(CASES, "bad_scan_chains.txt"),
               "--settings", os.path.join(ROOT, "flow", "settings.tcl")]
    result = subprocess.run(command, capture_output=True, text=True)
    expected = [line.rstrip("\n") for line in open(os.path.join(CASES, "bad_floorplan.expect"))
                if line.strip() and not line.startswith("#")]
    missing = [line for line in expected if line not in result.stdout]

    if result.returncode != 1:
        print(f"FAIL the check exited {result.returncode} on the bad case, not 1")
    for line in missing:
        print(f"FAIL not reported: {line}")
    if result.returncode != 1 or missing:
        print(result.stdout + result.stderr)
        return 1
    print(f"PASS the bad case gives all {len(expected)} expected findings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
