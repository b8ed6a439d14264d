#!/usr/bin/env python3
# ============================================================================
# power_window.py : activity window of one bench run
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the bench run on the netlist")
    parser.add_argument("--run", required=True, help="run name, as in its FIGURE lines")
    parser.add_argument("--longest-us", type=float, default=400.0)
    parser.add_argument("--output", required=True, help="file for the start and end in ps")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print("MEASURE power FAIL: %s" % error)
        return 1

    # A failing run still gives its window, so that its figure can be read,
    # and the summary fails on the status written beside it.
    lines = text.strip().splitlines()
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
    if not passed:
        print("power_window: the %s run does not pass on the netlist (%s)" % (args.run, args.log))

    figures = {}
    for name in ("start", "end"):
        match = re.search(r"^FIGURE %s_%s_ns ([\d.]+)" % (re.escape(args.run), name), text, re.M)
        if not match:
            print("MEASURE power FAIL: the %s run prints no %s_%s_ns" % (args.run, args.run, name))
            return 1
        figures[name] = float(match.group(1))

    start_ns = figures["start"]
    end_ns = min(figures["end"], start_ns + 1000.0 * args.longest_us)
    if end_ns <= start_ns:
        print("MEASURE power FAIL: the %s window is empty" % args.run)
        return 1
    with open(args.output, "w") as handle:
        handle.write("%d\n%d\n%s\n" % (round(start_ns * 1000.0), round(end_ns * 1000.0), "PASS" if passed else "FAIL"))
    print("power_window: %s from %.1f to %.1f us (bench window %.1f us)"
          % (args.run, start_ns / 1000.0, end_ns / 1000.0, (figures["end"] - start_ns) / 1000.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
