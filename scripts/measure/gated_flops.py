#!/usr/bin/env python3
# ============================================================================
# gated_flops.py : share of flops clocked through a clock gate
# ============================================================================
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def trace(net, design_driver, cells, instance_cell, instance_pins, memo, depth=0):
    """Returns (gated, root) for a clock net: gated when every path back to
    its source passes a clock gate."""
    if net in memo:
        return memo[net]
    if depth > 200 or net.startswith("'"):
        return False, net
    source = design_driver.get(net)
    if source is None:
        result = (False, "undriven " + net)
    elif source[0] == "port":
        result = (False, "port " + source[1])
    else:
        name = source[0]
        cell = cells[instance_cell[name]]
        pins = instance_pins[name]
        if cell.kind == "gate":
            result = (True, name)
        elif cell.kind in ("buffer", "inverter"):
            inputs = [pin for pin in cell.inputs() if pins.get(pin)]
            if len(inputs) != 1:
                result = (False, name)
            else:
                result = trace(pins[inputs[0]][0], design_driver, cells, instance_cell, instance_pins, memo,
                               depth + 1)
        elif cell.kind == "mux":
            branches = [trace(pins[pin][0], design_driver, cells, instance_cell, instance_pins, memo, depth + 1)
                        for pin in netlist.mux_inputs(cell) if pins.get(pin)]
            gated = bool(branches) and all(branch[0] for branch in branches)
            result = (gated, branches[0][1] if gated else name)
        else:
            result = (False, name)
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=90.0, help="least gated share in percent")
    parser.add_argument("--report", help="list of ungated flops by clock source")
    args = parser.parse_args()

    try:
        cells = netlist.read_liberty(args.liberty)
        design = netlist.Design(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print("MEASURE gating FAIL: cannot read the inputs: %s" % error)
        return 1

    unknown = sorted({cell for cell, _, _ in design.instances if cell not in cells})
    instance_cell = {name: cell for cell, name, _ in design.instances}
    instance_pins = {name: pins for _, name, pins in design.instances}
    driver = design.drivers(cells)

    # Spare flops hold no state of the design until an ECO uses them, so
    # they are counted apart.
    memo = {}
    flops = 0
    gated = 0
    spares = 0
    spares_gated = 0
    ungated = collections.defaultdict(list)
    for cell, name, pins in design.instances:
        info = cells.get(cell)
        if info is None or info.kind != "flop":
            continue
        spare = name.lstrip("\\").startswith("spare_")
        clock = pins.get(info.clock_pin)
        if spare:
            spares += 1
            if clock and trace(clock[0], driver, cells, instance_cell, instance_pins, memo)[0]:
                spares_gated += 1
            continue
        flops += 1
        if not clock:
            ungated["unconnected clock pin"].append(name)
            continue
        is_gated, root = trace(clock[0], driver, cells, instance_cell, instance_pins, memo)
        if is_gated:
            gated += 1
        else:
            ungated[root].append(name)

    gates = sum(1 for cell, _, _ in design.instances if cell in cells and cells[cell].kind == "gate")
    if flops == 0:
        print("MEASURE gating FAIL: no flop found in %s" % args.netlist)
        return 1

    share = 100.0 * gated / flops
    if args.report:
        with open(args.report, "w") as report:
            report.write("netlist       %s\n" % args.netlist)
            report.write("flops         %d\n" % flops)
            report.write("gated         %d\n" % gated)
            report.write("clock gates   %d\n" % gates)
            report.write("share         %.2f %%\n" % share)
            report.write("spare flops   %d, %d behind a gate, not counted\n" % (spares, spares_gated))
            for cell in unknown:
                report.write("no Liberty    %s\n" % cell)

            # ungated flops by unit, from the first two levels of their names
            units = collections.Counter()
            for names in ungated.values():
                for name in names:
                    units[".".join(re.split(r"[./]", name)[:2])] += 1
            report.write("\nungated flops by unit\n")
            for unit, count in units.most_common():
                report.write("  %-40s %6d\n" % (unit, count))
            for root, names in sorted(ungated.items(), key=lambda item: -len(item[1])):
                report.write("\nungated from %s: %d flops\n" % (root, len(names)))
                for name in names:
                    report.write("  %s\n" % name)

    verdict = "PASS" if share >= args.limit else "FAIL"
    print("MEASURE gating %s: %.2f %% of %d flops behind %d clock gates (limit %.0f %%), "
          "%d spare flops counted apart (%d behind a gate), %s"
          % (verdict, share, flops, gates, args.limit, spares, spares_gated, args.netlist))
    for root, names in sorted(ungated.items(), key=lambda item: -len(item[1]))[:5]:
        print("  ungated: %6d flops from %s" % (len(names), root))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
