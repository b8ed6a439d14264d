#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : faults planted in a netlist copy for the measurements
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def source_of(net, driver, cells, instance_cell, instance_pins):
    """Follows a net back through buffers, inverters and pads to a port or a
    cell. Synthesis may carry a mode pin through a pair of inverters, and
    only the source counts here, not its polarity."""
    for _ in range(100):
        source = driver.get(net)
        if source is None or source[0] == "port":
            return source
        cell = cells[instance_cell[source[0]]]
        if cell.kind not in ("buffer", "inverter"):
            return source
        net = instance_pins[source[0]][cell.inputs()[0]][0]
    raise ValueError("buffer loop at %s" % net)


def port_driver(design, cells, driver, port):
    """The cell behind an output port, past pads and buffers."""
    instance_cell = {name: cell for cell, name, _ in design.instances}
    instance_pins = {name: pins for _, name, pins in design.instances}
    source = source_of(design.find(port), driver, cells, instance_cell, instance_pins)
    if source is None or source[0] == "port":
        raise ValueError("no cell drives %s" % port)
    return source[0], cells[instance_cell[source[0]]]


def chain_order(design, cells, chain):
    """Flops of one scan chain from scan_in to scan_out, traced through the
    netlist: scan inputs of flops, data inputs of lockup latches, buffers,
    and the test-mode gate at the output."""
    instance_cell = {name: cell for cell, name, _ in design.instances}
    instance_pins = {name: pins for _, name, pins in design.instances}
    driver = design.drivers(cells)

    name, _ = port_driver(design, cells, driver, "scan_out[%d]" % chain)
    flops = []
    for _ in range(1000000):
        cell = cells[instance_cell[name]]
        pins = instance_pins[name]
        if cell.kind == "flop":
            flops.append(name)
            nets = pins.get("SCD", [])
        elif cell.kind == "latch":
            nets = pins.get("D", [])
        else:
            nets = [pins[pin][0] for pin in cell.inputs() if pins.get(pin)
                    and source_of(pins[pin][0], driver, cells, instance_cell, instance_pins) != ("port", "test_mode")]
            if len(nets) != 1:
                raise ValueError("chain %d passes %s (%s), which is not a scan gate" % (chain, name, cell.name))
        if not nets:
            raise ValueError("chain %d: %s has no scan input" % (chain, name))
        source = source_of(nets[0], driver, cells, instance_cell, instance_pins)
        if source == ("port", "scan_in[%d]" % chain):
            flops.reverse()
            return flops
        if source is None or source[0] == "port":
            raise ValueError("chain %d is open at %s" % (chain, name))
        name = source[0]
    raise ValueError("chain %d does not end" % chain)


def reconnect(text, instance, pin, value):
    """Rewrites one pin connection of one instance in the netlist text."""
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    match = re.search(r"(?<=\s)%s\s*\(" % re.escape(escaped), text)
    if not match:
        raise ValueError("instance %s not found in the text" % instance)
    end = text.index(";", match.end())
    body = text[match.end():end]
    pin_match = re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), body)
    if not pin_match:
        raise ValueError("instance %s has no pin %s" % (instance, pin))
    body = body[:pin_match.start()] + ".%s(%s)" % (pin, value) + body[pin_match.end():]
    return text[:match.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edit", required=True, help="file of edits, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    design = netlist.Design(args.netlist)
    driver = design.drivers(cells)
    with open(args.netlist) as handle:
        text = handle.read()

    with open(args.edit) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    edits = [words for words in lines if words]
    if not edits:
        raise SystemExit("netlist_edit: %s holds no edit" % args.edit)

    for words in edits:
        # unreset PORT: the flop behind an output port loses its reset
        if words[0] == "unreset" and len(words) == 2:
            name, cell = port_driver(design, cells, driver, words[1])
            if cell.kind != "flop" or "RESET_B" not in cell.inputs():
                raise SystemExit("netlist_edit: %s is driven by %s (%s), not a flop with a reset"
                                 % (words[1], name, cell.name))
            text = reconnect(text, name, "RESET_B", "1'b1")
            print("netlist_edit: RESET_B of %s tied high (drives %s)" % (name, words[1]))
        # cut CHAIN INDEX: the scan input of a chain's flop is left open
        elif words[0] == "cut" and len(words) == 3:
            flops = chain_order(design, cells, int(words[1]))
            index = int(words[2])
            if not 0 <= index < len(flops):
                raise SystemExit("netlist_edit: chain %s has %d flops" % (words[1], len(flops)))
            text = reconnect(text, flops[index], "SCD", "")
            print("netlist_edit: chain %s cut at flop %d of %d, %s" % (words[1], index, len(flops), flops[index]))
        else:
            raise SystemExit("netlist_edit: unknown edit: %s" % " ".join(words))

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        sys.exit("netlist_edit: %s" % error)
