#!/usr/bin/env python3
# ============================================================================
# check_log.py : fails a layout stage on errors and constraint warnings
# ============================================================================
import re
import sys

PATTERNS = [
    (r"^\[ERROR", "error"),
    (r"^Error", "error"),
    (r"There are \d+ unconstrained endpoints", "unconstrained endpoint"),
    (r"^\[WARNING STA-\d+\] .* not found", "constraint matches nothing"),
    (r"^\[WARNING STA-\d+\] .* does nothing", "constraint matches nothing"),
    (r"^\[(WARNING|ERROR) PSM-\d+\]", "unconnected supply"),
    (r"^\[(WARNING|ERROR) DPL-\d+\]", "illegal placement"),
]


def main():
    path = sys.argv[1]
    found = []
    with open(path, errors="replace") as log:
        for line in log:
            for pattern, kind in PATTERNS:
                if re.search(pattern, line):
                    found.append(f"{kind}: {line.rstrip()}")
    for item in found[:40]:
        print(item)
    if found:
        print(f"{path}: {len(found)} findings")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
