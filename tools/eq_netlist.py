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


OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def drop_unloaded(text, prefix):
    """Takes out the instances named with the prefix whose outputs reach no
    other instance and no port, until none is left, and counts them."""
    instances = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3))]
        instances.append((match, name, pins))
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    ports = set(re.findall(r"[\w\\\[\]$.]+", header.group(1))) if header else set()
    readers = {}
    for _, name, pins in instances:
        for pin, net in pins:
            if pin not in OUTPUT_PINS and net:
                readers.setdefault(net, set()).add(name)
    dropped = set()
    while True:
        found = False
        for _, name, pins in instances:
            if not name.startswith(prefix) or name in dropped:
                continue
            outputs = [net for pin, net in pins if pin in OUTPUT_PINS and net]
            if any(net in ports or readers.get(net, set()) - dropped - {name} for net in outputs):
                continue
            dropped.add(name)
            found = True
        if not found:
            break
    pieces, last = [], 0
    for match, name, _ in instances:
        if name in dropped:
            pieces.append(text[last:match.start()])
            last = match.end()
    pieces.append(text[last:])
    return "".join(pieces), len(dropped)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--tie-low", action="append", default=[], metavar="CELL:PIN")
    parser.add_argument("--reconnect", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "PIN", "SOURCE", "SOURCE_PIN"))
    parser.add_argument("--drop-unloaded", action="append", default=[], metavar="PREFIX",
                        help="instances with this name prefix that drive nothing")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # physical cells of the pad ring have no function to compare
    for cell in args.drop_cell:
        text = re.sub(r"^\s*%s\s+[^;]*;\n" % cell, "", text, flags=re.M)

    # spare cells that no ECO uses drive nothing, and their flops would
    # only give the search registers to pair
    for prefix in args.drop_unloaded:
        text, count = drop_unloaded(text, prefix)
        sys.stderr.write(f"eq_netlist: {count} unloaded {prefix}* instances taken out\n")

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
