#!/usr/bin/env python3
# ============================================================================
# verdict.py : runs one measurement and judges its MEASURE line
# ============================================================================
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="measurement name in the MEASURE line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--reason", default="", help="pattern that an expected failure must match")
    parser.add_argument("--label", default="", help="what was measured, added to each MEASURE line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("MEASURE %s FAIL: no command given" % args.name)
        return 1

    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             errors="replace")
        output = run.stdout
        status = run.returncode
    except OSError as error:
        output = str(error)
        status = 127
    with open(args.log, "w") as log:
        log.write(output)

    pattern = re.compile(r"^MEASURE %s (PASS|FAIL)\b.*$" % re.escape(args.name), re.M)
    verdicts = [match.group(0) for match in pattern.finditer(output)]
    suffix = " [%s]" % args.label if args.label else ""
    for line in verdicts:
        print(line + suffix)

    failed = [line for line in verdicts if " FAIL" in line.split(":")[0]]
    passed = [line for line in verdicts if " PASS" in line.split(":")[0]]

    # Expected failure: the bad input must be caught for the stated reason.
    if args.expect == "fail":
        caught = [line for line in failed if re.search(args.reason, line)]
        if caught:
            print("TEST measure-%s: failed as expected on the bad input" % args.name)
            return 0
        print("TEST measure-%s FAIL: expected a failure matching '%s' (exit %d, log %s)"
              % (args.name, args.reason, status, args.log))
        return 1

    if failed:
        return 1
    if len(passed) != 1 or status != 0:
        tail = output.strip().splitlines()[-15:]
        print("\n".join("  | " + line for line in tail))
        print("MEASURE %s FAIL: no single PASS line from the run (exit %d, log %s)" % (args.name, status, args.log))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
