#!/usr/bin/env python3
# ============================================================================
# eq_netlist.py : functional copy of a netlist for the equivalence check
# ============================================================================
import argparse
import re
import sys


def instance_pin_net(text, instance, pin):
    match = re.search(r"\\?%s\s*\((.*?)\);" % re.escape(instance), text, re.S)
    if not match:
        sys.exit(f"eq_netlist: no instance {instance}")
    net = re.search(r"\.%s\(([^()]*)\)" % pin, match.group(1))
    return match, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--tie-low", action="append", default=[], metavar="CELL:PIN")
    parser.add_argument("--reconnect", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "PIN", "SOURCE", "SOURCE_PIN"))
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # physical cells of the pad ring have no function to compare
    for cell in args.drop_cell:
        text = re.sub(r"^\s*%s\s+[^;]*;\n" % cell, "", text, flags=re.M)

    # scan enables of the flops held low, as in functional mode; the clock
    # gates keep their test enable, as the RTL gives it
    for item in args.tie_low:
        cell, pin = item.split(":")

        def tie(match):
            return re.sub(r"\.%s\([^()]*\)" % pin, ".%s(1'b0)" % pin, match.group(0))

        text = re.sub(r"^\s*%s\s+[^;]*;" % cell, tie, text, flags=re.M)

    # a pin given back the net that it had before stitching
    for instance, pin, source, source_pin in args.reconnect:
        _, net = instance_pin_net(text, source, source_pin)
        match, _ = instance_pin_net(text, instance, pin)
        body = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net.group(1)), match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
