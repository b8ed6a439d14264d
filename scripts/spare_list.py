#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells of a routed layout for the next ECO
# ============================================================================
import argparse
import csv
import hashlib
import os
import sys
from collections import defaultdict

from spare_distance import SPARE_NAME, SPARE_PREFIX, InputError, Layout, centre, counted, read_lef

# ---------------------------------------------------------------- spare base
FUNCTIONS = {
    "sg13g2_inv_1":     "inverter",
    "sg13g2_buf_4":     "buffer",
    "sg13g2_nand2_1":   "NAND2",
    "sg13g2_nor2_1":    "NOR2",
    "sg13g2_nand2b_2":  "NAND2B",
    "sg13g2_nor2b_2":   "NOR2B",
    "sg13g2_a21oi_1":   "AOI21",
    "sg13g2_o21ai_1":   "OAI21",
    "sg13g2_mux2_1":    "MUX2",
    "sg13g2_xor2_1":    "XOR2",
    "sg13g2_antennanp": "antenna diode",
    "sg13g2_tielo":     "tie-low",
    "sg13g2_sdfrbpq_1": "scan flop",
}

ROLES = {
    "inv0":   "sg13g2_inv_1",
    "inv1":   "sg13g2_inv_1",
    "buf":    "sg13g2_buf_4",
    "nand0":  "sg13g2_nand2_1",
    "nand1":  "sg13g2_nand2_1",
    "nor0":   "sg13g2_nor2_1",
    "nor1":   "sg13g2_nor2_1",
    "nand2b": "sg13g2_nand2b_2",
    "nor2b":  "sg13g2_nor2b_2",
    "aoi21":  "sg13g2_a21oi_1",
    "oai21":  "sg13g2_o21ai_1",
    "mux2":   "sg13g2_mux2_1",
    "xor2":   "sg13g2_xor2_1",
    "diode0": "sg13g2_antennanp",
    "diode1": "sg13g2_antennanp",
    "tie0":   "sg13g2_tielo",
    "tie1":   "sg13g2_tielo",
    "tie2":   "sg13g2_tielo",
    "tie3":   "sg13g2_tielo",
    "flop":   "sg13g2_sdfrbpq_1",
}

TIE_CELL = "sg13g2_tielo"
CLOCK_PIN = "CLK"
COLUMNS = ["instance", "group", "cell", "function", "x_um", "y_um", "orientation", "state",
           "clock_net", "connections"]


# ---------------------------------------------------------------- spares
def pin_nets(layout):
    """Net on every pin of a spare, and every connection of those nets."""
    pins = defaultdict(dict)
    members = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance.startswith(SPARE_PREFIX):
                pins[instance][pin] = net
                members[net] = connections
    return pins, members


def find_spares(layout, macros):
    spares = []
    faults = []
    for name, (cell, place) in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if match is None or match.group(2) not in ROLES:
            faults.append(f"{name}: not a spare name of the base (spare_gNN_ and one of {', '.join(ROLES)})")
            continue
        if cell not in FUNCTIONS:
            faults.append(f"{name}: cell {cell} is no spare cell of the base")
            continue
        if ROLES[match.group(2)] != cell:
            faults.append(f"{name}: cell {cell}, the base places {ROLES[match.group(2)]} there")
            continue
        if cell not in macros:
            faults.append(f"{name}: cell {cell} is in no LEF given")
            continue
        if place is None:
            faults.append(f"{name}: not placed")
            continue
        spares.append({"instance": name, "group": "spare_g" + match.group(1), "role": match.group(2),
                       "cell": cell, "function": FUNCTIONS[cell], "orientation": place[2],
                       "centre": centre(layout.box(name, macros[cell]["size"]))})
    order = list(ROLES)
    spares.sort(key=lambda spare: (int(spare["group"][7:]), order.index(spare["role"])))
    return spares, faults


def judge(layout, spares, macros, pins, members):
    """State of every spare.

    A spare is free while every input but the clock is on a tie net of its own
    group and its output is open. A tie cell is free while its net reaches
    spares of its own group alone.
    """
    faults = []
    tie_nets = defaultdict(set)
    for spare in spares:
        if spare["cell"] == TIE_CELL:
            for pin, net in pins[spare["instance"]].items():
                tie_nets[spare["group"]].add(net)
    group_of = {}
    for name in layout.components:
        match = SPARE_NAME.match(name)
        if match:
            group_of[name] = "spare_g" + match.group(1)

    for spare in spares:
        name = spare["instance"]
        group = spare["group"]
        connected = pins[name]
        directions = macros[spare["cell"]]["pins"]
        foreign = []
        spare["clock_net"] = ""

        if spare["cell"] == TIE_CELL:
            for pin, net in sorted(connected.items()):
                others = sorted({instance for instance, _ in members[net]
                                 if group_of.get(instance) != group})
                if others:
                    foreign.append(f"{pin}={net} to {' '.join(others[:3])}"
                                   + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
        else:
            for pin, direction in sorted(directions.items()):
                net = connected.get(pin)
                if direction == "OUTPUT" and net is not None:
                    foreign.append(f"{pin}={net}")
                elif direction != "INPUT":
                    continue
                elif pin == CLOCK_PIN:
                    if net is None or net in tie_nets[group]:
                        faults.append(f"{name}: clock pin on {'no net' if net is None else 'tie net ' + net}")
                    spare["clock_net"] = net or ""
                elif net is None:
                    faults.append(f"{name}: input {pin} is on no net")
                elif net not in tie_nets[group]:
                    foreign.append(f"{pin}={net}")

        spare["state"] = "used" if foreign else "free"
        spare["connections"] = " ".join(foreign)
    return faults


# ---------------------------------------------------------------- output
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_csv(path, def_path, spares):
    with open(path, "w", newline="") as output:
        output.write("# Spare cells of the layout, generated by scripts/spare_list.py\n")
        output.write(f"# from {def_path} (sha256 {digest(def_path)})\n")
        output.write("# Place is the cell centre in um. A spare is free while every input but the clock\n")
        output.write("# is on a tie net of its own group and its output is open, and used otherwise.\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(COLUMNS)
        for spare in spares:
            x, y = spare["centre"]
            writer.writerow([spare["instance"], spare["group"], spare["cell"], spare["function"],
                             "%.3f" % x, "%.3f" % y, spare["orientation"], spare["state"],
                             spare["clock_net"], spare["connections"]])


def summary(def_path, spares):
    groups = {spare["group"] for spare in spares}
    flops = [spare for spare in spares if spare["role"] == "flop"]
    lines = [f"DEF      {def_path}",
             f"Spares   {counted(len(spares), 'cell')} in {counted(len(groups), 'group')}, "
             f"{counted(len(flops), 'spare flop')}"]
    if not spares:
        return lines
    lines += ["", "%-16s %7s %6s %6s" % ("Function", "Spares", "Free", "Used")]
    for function in dict.fromkeys(FUNCTIONS.values()):
        members = [spare for spare in spares if spare["function"] == function]
        used = sum(spare["state"] == "used" for spare in members)
        lines.append("%-16s %7d %6d %6d" % (function, len(members), len(members) - used, used))
    used = [spare for spare in spares if spare["state"] == "used"]
    lines.append("%-16s %7d %6d %6d" % ("total", len(spares), len(spares) - len(used), len(used)))
    lines.append("")
    for spare in used:
        lines.append(f"used     {spare['instance']} ({spare['function']}): {spare['connections']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed layout, free and used.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="standard-cell LEF, repeatable")
    parser.add_argument("--csv", required=True, help="spare list to write")
    args = parser.parse_args()

    # A list left from an earlier run must not pass for this one.
    if os.path.exists(args.csv):
        os.remove(args.csv)

    try:
        macros = read_lef(args.lef)
        layout = Layout(args.def_file, nets=True)
    except InputError as error:
        print(f"SPARE LIST FAIL: {error}")
        return 1

    spares, faults = find_spares(layout, macros)
    pins, members = pin_nets(layout)
    faults += judge(layout, spares, macros, pins, members)
    if not spares and not faults:
        faults.append(f"{args.def_file}: no spare instance ({SPARE_PREFIX}*)")

    print("\n".join(summary(args.def_file, spares)))
    if faults:
        for fault in faults:
            print(f"fault    {fault}")
        print(f"SPARE LIST FAIL: {counted(len(faults), 'fault')}, no list written")
        return 1

    write_csv(args.csv, args.def_file, spares)
    used = sum(spare["state"] == "used" for spare in spares)
    print(f"SPARE LIST PASS: {len(spares)} spares, {used} used, written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
