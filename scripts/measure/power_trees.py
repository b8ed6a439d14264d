#!/usr/bin/env python3
# ============================================================================
# power_trees.py : clock tree power summed by the gate above it
# ============================================================================
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_power(path):
    power = {}
    for line in open(path):
        match = LINE.match(line)
        if not match:
            continue
        try:
            watts = float(match.group(4))
        except ValueError:
            continue
        power[match.group(5).replace("\\", "")] = watts
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="per-instance power report of the tree cells")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    try:
        cells = netlist.read_liberty(args.liberty)
        design = netlist.Design(args.netlist)
        power = read_power(args.power)
    except (OSError, ValueError) as error:
        print("MEASURE trees FAIL: cannot read the inputs: %s" % error)
        return 1
    if not power:
        print("MEASURE trees FAIL: no instance power in %s" % args.power)
        return 1

    instance_cell = {name: cell for cell, name, _ in design.instances}
    instance_pins = {name: pins for _, name, pins in design.instances}
    driver = design.drivers(cells)

    def clock_input(name):
        info = cells[instance_cell[name]]
        pins = instance_pins[name]
        if info.kind == "gate":
            return pins.get("CLK", [None])[0]
        inputs = [pin for pin in info.inputs() if pins.get(pin)]
        return pins[inputs[0]][0] if len(inputs) == 1 else None

    # The tree of a cell is the nearest clock gate above it, or the source
    # of the free-running branch that it hangs from.
    def tree(name):
        net = clock_input(name)
        for _ in range(200):
            source = driver.get(net)
            if source is None:
                return "undriven"
            if source[0] == "port":
                return "port " + source[1]
            above = source[0]
            info = cells.get(instance_cell[above])
            if info is not None and info.kind == "gate":
                return re.sub(r"\.u_cell$", "", above)
            if info is None or info.kind not in ("buffer", "inverter"):
                return "free " + re.sub(r"\.u_cell$", "", above)
            net = clock_input(above)
        return "unresolved"

    total = collections.Counter()
    missing = [name for name in power if name not in instance_cell]
    for name, watts in power.items():
        if name in instance_cell:
            total[tree(name)] += watts
    if missing:
        print("MEASURE trees FAIL: %d instances of the report are not in the netlist" % len(missing))
        return 1

    print("%-60s %9s" % ("tree", "mW"))
    for key, watts in total.most_common(args.rows):
        print("%-60s %9.3f" % (key, 1e3 * watts))
    print("%-60s %9.3f" % ("all tree cells", 1e3 * sum(total.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
