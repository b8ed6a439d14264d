#!/usr/bin/env python3
# ============================================================================
# test_check_clock_arrivals.py : clock arrival check on small reports
# ============================================================================
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "clock")

TABLE_ROW = re.compile(r"^(u_core\.\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(PASS|FAIL)$", re.M)
VERDICT = re.compile(r"^CLOCK ARRIVALS (PASS|FAIL: (\d+) problems?)$", re.M)

# The good pair's advance at both groups together, slow and fast, as
# written in its reports.
GOOD_TABLE = {
    "u_core.u_photon0.u_hist.u_macro": (14, 0.860, 0.366),
    "u_core.u_photon0.u_wgt.u_macro": (16, 0.730, 0.310),
    "u_core.u_photon1.u_hist.u_macro": (14, 0.833, 0.354),
    "u_core.u_photon1.u_wgt.u_macro": (16, 0.777, 0.331),
    "u_core.u_update.u_pat.u_macro": (20, 0.813, 0.345),
    "u_core.u_corr.u_acc0.u_macro": (16, 0.795, 0.338),
    "u_core.u_corr.u_acc1.u_macro": (16, 0.765, 0.324),
    "u_core.u_corr.u_acc2.u_macro": (16, 0.845, 0.358),
    "u_core.u_corr.u_hst.u_macro": (14, 0.801, 0.341),
}

# Each case: slow report, fast report, options, exit code and the reason of
# every FAIL line, in order.
CASES_EXPECTED = [
    ("good pair", "good_slow", "good_fast", [], 0, []),
    ("advance too small", "advance_small_slow", "good_fast", [], 1,
     ["slow advance of u_core.u_update.u_pat.u_macro 0.413 ns at A_CLK outside 0.600 to 1.000 ns "
      "(1 of 2 clock pins)"]),
    ("band from the options", "advance_small_slow", "good_fast", ["--advance-min", "0.4"], 0, []),
    ("macro missing", "macro_missing_slow", "good_fast", [], 1,
     ["macro u_core.u_corr.u_hst.u_macro missing from the slow report"]),
    ("spare flop early by 0.8 ns", "spare_early_slow", "good_fast", [], 1,
     ["spare flop spare_g14_flop 0.800 ns early against 12 registers within 100.0 um (window +-0.400 ns)"]),
    ("spare flop with no register near", "spare_alone_slow", "good_fast", [], 1,
     ["spare flop spare_g41_flop has no register of clk_core within 100.0 um"]),
    ("no advance at the fast corner", "good_slow", "no_advance_fast", [], 1,
     ["fast advance of u_core.u_corr.u_hst.u_macro -0.017 ns at A_BIST_CLK is not positive (2 of 2 clock pins)"]),
    ("cut-off report", "cut_off_slow", "good_fast", [], 1,
     ["cut_off_slow.rpt: cut off, the report ends before its closing line 'CLOCK ARRIVALS COMPLETE'"]),
    ("unparsed line", "unparsed_slow", "good_fast", [], 1,
     ["unparsed_slow.rpt:88: unparsed line (expected a figure in ns)"]),
    ("advance that does not follow from its figures", "inconsistent_slow", "good_fast", [], 1,
     ["inconsistent_slow.rpt:30: u_core.u_corr.u_acc2.u_macro/A_CLK both advance is not the registers' "
      "mean less the pin's arrival"]),
    ("missing report", "absent_slow", "good_fast", [], 1,
     [f"cannot read report {os.path.join(CASES, 'absent_slow.rpt')}: No such file or directory"]),
    ("no spare flops", "no_spares_slow", "no_spares_fast", [], 1,
     ["no spare flop in the slow report"]),
    ("no spare flops, accepted", "no_spares_slow", "no_spares_fast", ["--no-spares"], 0, []),
]


def run(slow, fast, options):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_clock_arrivals.py"),
               "--slow", os.path.join(CASES, slow + ".rpt"), "--fast", os.path.join(CASES, fast + ".rpt")]
    return subprocess.run(command + options, capture_output=True, text=True, timeout=60)


def check(title, slow, fast, options, exit_code, reasons):
    result = run(slow, fast, options)
    problems = []
    if result.returncode != exit_code:
        problems.append(f"exit code {result.returncode}, expected {exit_code}")

    verdict = VERDICT.search(result.stdout)
    fail_lines = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    if verdict is None:
        problems.append("no verdict line")
    elif exit_code == 0 and verdict.group(1) != "PASS":
        problems.append(f"verdict '{verdict.group(0)}', expected PASS")
    elif exit_code != 0 and verdict.group(2) != str(len(reasons)):
        problems.append(f"verdict '{verdict.group(0)}', expected {len(reasons)} problems")

    if len(fail_lines) != len(reasons):
        problems.append(f"{len(fail_lines)} FAIL lines, expected {len(reasons)}")
    for line, reason in zip(fail_lines, reasons):
        if reason not in line:
            problems.append(f"reason '{line}', expected '{reason}'")

    if problems:
        for problem in problems:
            print(f"FAIL {title}: {problem}")
        print(result.stdout + result.stderr)
        return False
    print(f"PASS {title}: exit {result.returncode}, " + (fail_lines[0] if fail_lines else verdict.group(0)))
    return True


def check_table():
    """The good pair's table: every macro once, with its figures."""
    result = run("good_slow", "good_fast", [])
    rows = {name: (int(registers), float(slow_min), float(slow_max), float(fast_min), verdict)
            for name, registers, slow_min, slow_max, fast_min, verdict in TABLE_ROW.findall(result.stdout)}
    problems = []
    for name, (registers, slow, fast) in GOOD_TABLE.items():
        if name not in rows:
            problems.append(f"no table row for {name}")
            continue
        if rows[name] != (registers, slow, slow, fast, "PASS"):
            problems.append(f"row {name} {rows[name]}, expected {(registers, slow, slow, fast, 'PASS')}")
    if len(rows) != len(GOOD_TABLE):
        problems.append(f"{len(rows)} table rows, expected {len(GOOD_TABLE)}")
    spare_line = "Spare flops at the slow corner: 4, 0 outside +-0.400 ns, worst spare_g14_flop -0.135 ns " \
                 "against 12 registers within 100.0 um"
    if spare_line not in result.stdout:
        problems.append("spare flop summary missing or wrong")
    if problems:
        for problem in problems:
            print(f"FAIL table: {problem}")
        print(result.stdout)
        return False
    print("PASS table: nine macros with their slow and fast advance, spare flop summary")
    return True


def main():
    results = [check(*case) for case in CASES_EXPECTED]
    results.append(check_table())
    print(f"{results.count(True)} of {len(results)} clock arrival tests passed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
