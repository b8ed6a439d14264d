#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : net activity of a netlist run moved onto cell pins
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC \d+\))?(?: \(IG \d+\))?)\)\s*$")


def read_scope(path, scope):
    """Net entries of one instance path of a SAIF file, and its header."""
    header = []
    nets = {}
    path_now = []
    in_nets = False
    started = False
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if not started and not text.startswith("(INSTANCE"):
                header.append(text)
            if text.startswith("(INSTANCE"):
                started = True
                path_now.append(text.split(None, 1)[1].replace("\\", ""))
                in_nets = False
            elif text == "(NET":
                in_nets = True
            elif text == ")":
                if in_nets:
                    in_nets = False
                elif path_now:
                    path_now.pop()
            elif in_nets and "/".join(path_now) == scope:
                match = ENTRY.match(text)
                if not match:
                    raise ValueError("unreadable SAIF line: %s" % text[:80])
                nets[match.group(1).replace("\\", "")] = match.group(2)
    return header, nets


def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist top, e.g. flcs_tb/dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--window", help="file with the window's start and end in ps")
    args = parser.parse_args()

    header, nets = read_scope(args.saif, args.scope)
    if not nets:
        raise SystemExit("saif_pins: no net of %s in %s" % (args.scope, args.saif))

    # A run that ended early records a short window.
    if args.window:
        with open(args.window) as handle:
            start_ps, end_ps = [int(word) for word in handle.read().split()[:2]]
        duration = [int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION")]
        if not duration or abs(duration[0] - (end_ps - start_ps)) > 0.01 * (end_ps - start_ps):
            raise SystemExit("saif_pins: %s covers %s ps, the window %d ps"
                             % (args.saif, duration[0] if duration else "no", end_ps - start_ps))
    design = netlist.Design(args.netlist)

    # every name that the union of assigns gave a net answers for it
    activity = {}
    for name, entry in nets.items():
        activity.setdefault(design.find(name), entry)

    pins = 0
    found = 0
    with open(args.output, "w") as out:
        out.write("\n".join(line for line in header if line) + "\n")
        for level in args.scope.split("/"):
            out.write("(INSTANCE %s\n" % escape(level))
        for cell, name, connections in design.instances:
            entries = []
            for pin, bits in connections.items():
                if isinstance(pin, int):
                    continue
                for index, bit in enumerate(bits):
                    pins += 1
                    entry = activity.get(bit)
                    if entry is None:
                        continue
                    found += 1
                    pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    entries.append("(%s %s)" % (escape(pin_name), entry))
            if entries:
                out.write("(INSTANCE %s\n(NET\n%s\n)\n)\n" % (escape(name), "\n".join(entries)))
        out.write(")\n" * len(args.scope.split("/")))
        out.write(")\n")
    print("saif_pins: %d of %d cell pins have activity (%.1f %%)" % (found, pins, 100.0 * found / max(pins, 1)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        sys.exit("saif_pins: %s" % error)
