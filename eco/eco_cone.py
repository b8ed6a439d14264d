#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : functional patch of a routed netlist from two syntheses
# ============================================================================
"""Find the registers, clock-gate enables and macro or pad inputs whose logic
differs between the frozen synthesis (--old) and the patched one (--new),
and write the edits that give the layout's netlist (--layout) the new logic.

Every net of the three netlists gets a value on the same patterns of its
leaves (register, macro and pad outputs, ports and constants, matched by
name): random patterns, and as many again drawn near the random ones on
which the two syntheses differ. An input whose values differ is changed.

The changed inputs' new cones are brought into the layout in the smallest
form found. First, one layout net of those cones joined with one leaf in one
more gate, where that gives every changed input its new value and changes no
other. Otherwise the new synthesis's cones are copied gate by gate, reusing
every layout net of the same structure or of a function proved equal on all
assignments of its few leaves, and the old logic that then drives nothing is
removed. Before the edits are written, the patched netlist is simulated on
the patterns: every input at which the frozen layout agrees with the frozen
synthesis must have the new synthesis's value. The patterns prove nothing,
so the final netlist is proved against the patched RTL afterwards.

The edits are written as a Tcl file of OpenROAD's netlist commands, with
lists of the added and removed cells and of the touched nets.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    """Yields (kind, value): kind is 'id' for a name, 'const', 'num' or 'sym'."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, plain, const, number, symbol = match.groups()
        if escaped is not None:
            yield "esc", escaped
        elif plain is not None:
            yield "id", plain
        elif const is not None:
            yield "const", const
        elif number is not None:
            yield "num", number
        else:
            yield "sym", symbol


def layout_name(name, escaped):
    """The name as the layout database stores it: an escaped identifier's
    brackets are escaped, a bit of a bus keeps them."""
    if escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    """A flat structural netlist: cells with their pin connections."""

    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.parse(path)

    def parse(self, path):
        stream = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            token = stream[position]
            position += 1
            return token

        def peek():
            return stream[position]

        def net_expression():
            kind, value = take()
            if kind == "const":
                bits = value.split("'")[1][1:].replace("_", "")
                if bits not in ("0", "1"):
                    raise ValueError(f"{path}: constant {value} is not one bit")
                return "1'b" + bits
            if kind not in ("id", "esc"):
                raise ValueError(f"{path}: unexpected {value} in a connection")
            if kind == "id" and peek() == ("sym", "["):
                take()
                index = take()[1]
                if take() != ("sym", "]"):
                    raise ValueError(f"{path}: bus select of {value} is not one bit")
                return f"{value}[{index}]"
            return layout_name(value, kind == "esc")

        while position < len(stream):
            kind, value = take()
            if value == "module":
                while take() != ("sym", ";"):
                    pass
                continue
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == ("sym", "["):
                    take()
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                while True:
                    kind_name, name = take()
                    if value != "wire":
                        bits = [name] if msb is None else \
                            [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
                        for bit in bits:
                            self.ports[layout_name(bit, kind_name == "esc")] = value
                    separator = take()
                    if separator == ("sym", ";"):
                        break
                continue
            if value == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            if kind in ("id", "esc"):
                cell_type = value
                kind_name, instance = take()
                instance = layout_name(instance, kind_name == "esc")
                if take() != ("sym", "("):
                    raise ValueError(f"{path}: instance {instance} has no pin list")
                pins = {}
                while True:
                    symbol = take()
                    if symbol == ("sym", ")"):
                        break
                    if symbol == ("sym", ","):
                        continue
                    if symbol != ("sym", "."):
                        raise ValueError(f"{path}: instance {instance} has positional pins")
                    pin = take()[1]
                    take()
                    if peek() == ("sym", ")"):
                        take()
                        continue
                    if peek() == ("sym", "{"):
                        take()
                        bits = [net_expression()]
                        while take() == ("sym", ","):
                            bits.append(net_expression())
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    else:
                        pins[pin] = net_expression()
                    if take() != ("sym", ")"):
                        raise ValueError(f"{path}: pin {pin} of {instance} is not one net")
                if take() != ("sym", ";"):
                    raise ValueError(f"{path}: instance {instance} does not end")
                self.cells[instance] = (cell_type, pins)
                continue
            raise ValueError(f"{path}: unexpected {value}")


# ---------------------------------------------------------------- cell views

class Library:
    """Pin directions and the kind of every cell: comb, seq or box."""

    def __init__(self, paths, box_paths):
        self.pins = {}
        self.kind = {}
        self.function = {}
        self.compiled = {}
        for path in paths:
            self.read(path, "comb")
        for path in box_paths:
            self.read(path, "box")

    def read(self, path, default_kind):
        cell = None
        depth = 0
        cell_depth = None
        pin = None
        pin_depth = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                self.pins[cell] = {}
                self.kind[cell] = default_kind
            elif cell is not None:
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped) or \
                        stripped.startswith("clock_gating_integrated_cell"):
                    if default_kind == "comb":
                        self.kind[cell] = "seq"
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and pin is not None:
                    self.pins[cell][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and pin is not None:
                    self.function[(cell, pin)] = match.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def role(self, cell_type, pin):
        """'buffer' or 'inverter' for a one-input cell of that function, else None."""
        function = self.function.get((cell_type, pin))
        inputs = [p for p, d in self.pins.get(cell_type, {}).items() if d == "input"]
        if len(inputs) != 1 or function is None:
            return None
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return "inverter"
        return None

    def evaluator(self, cell_type, pin):
        """The output function as Python code over integers used as bit vectors."""
        key = (cell_type, pin)
        if key not in self.compiled:
            function = self.function.get(key)
            if function is None:
                raise ValueError(f"{cell_type}/{pin} has no function")
            code = function.replace("!", "~").replace("*", "&").replace("+", "|")
            code = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", code))
            self.compiled[key] = compile(code, key[0], "eval")
        return self.compiled[key]

    def outputs(self, cell_type):
        return [p for p, d in self.pins.get(cell_type, {}).items() if d == "output"]

    def cell_kind(self, cell_type):
        return self.kind.get(cell_type, "box")

    def direction(self, cell_type, pin):
        pins = self.pins.get(cell_type, {})
        return pins.get(pin, pins.get(pin.split("[", 1)[0], "inout"))


# ---------------------------------------------------------------- structural keys

def family(cell_type):
    """A cell type without its drive strength and scan: sizes and scan swaps keep the family."""
    name = re.sub(r"_\d+$", "", cell_type)
    return re.sub(r"^sg13g2_sdf", "sg13g2_df", name)



def register_name(instance):
    """A register's name without the suffix that synthesis gives its cell."""
    return instance.split("$", 1)[0]


class Keys:
    """Structural keys of the nets of one synthesis."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        for instance, (cell_type, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if library.direction(cell_type, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        self.memo = {}
        self.operand = {}
        self.by_key = defaultdict(list)

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = self.digest(("const", current))
                stack.pop()
                continue
            if current not in self.driver:
                if self.netlist.ports.get(current) == "input":
                    self.memo[current] = self.digest(("port", current))
                else:
                    self.memo[current] = self.digest(("undriven", current))
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell_type, pins = self.netlist.cells[instance]
            if self.library.cell_kind(cell_type) != "comb":
                self.memo[current] = self.digest(("leaf", register_name(instance), pin))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if self.library.direction(cell_type, p) == "input")
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            role = self.library.role(cell_type, pin)
            if role == "buffer":
                self.memo[current] = self.memo[inputs[0][1]]
            elif role == "inverter":
                operand = self.memo[inputs[0][1]]
                if operand in self.operand:
                    self.memo[current] = self.operand[operand]
                else:
                    self.memo[current] = self.digest(("not", operand))
                    self.operand[self.memo[current]] = operand
            else:
                self.memo[current] = self.digest(("gate", family(cell_type), pin,
                                                  tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]

    @staticmethod
    def digest(item):
        return hashlib.sha1(repr(item).encode()).hexdigest()

    def index(self):
        """Every comb gate output of the synthesis by its key."""
        for net, (instance, pin) in self.driver.items():
            cell_type = self.netlist.cells[instance][0]
            if self.library.cell_kind(cell_type) == "comb":
                self.by_key[self.key(net)].append((instance, pin, net))


class Patterns:
    """Values of the leaves, one bit for each pattern: random ones, and
    optionally as many again drawn near given patterns, in which each leaf
    keeps the value of one of those patterns with a probability of 15/16.
    Leaves are named as in Keys, so every netlist sees the same patterns."""

    RANDOM = 16384

    def __init__(self, seeds=None):
        self.seeds = seeds or []
        self.width = self.RANDOM * (2 if self.seeds else 1)
        self.mask = (1 << self.width) - 1
        if self.seeds:
            count = len(self.seeds)
            rows = -(-self.RANDOM // count)
            every = ((1 << (count * rows)) - 1) // ((1 << count) - 1)
            self.columns = [(every << k) & ((1 << self.RANDOM) - 1) for k in range(count)]

    def random_part(self, identity):
        seed = int(hashlib.sha1(repr(identity).encode()).hexdigest(), 16)
        return random.Random(seed).getrandbits(self.RANDOM)

    def leaf(self, identity):
        first = self.random_part(identity)
        if not self.seeds:
            return first
        near = 0
        for column, position in zip(self.columns, self.seeds):
            if (first >> position) & 1:
                near |= column
        draw = random.Random(first)
        flips = draw.getrandbits(self.RANDOM) & draw.getrandbits(self.RANDOM) & \
            draw.getrandbits(self.RANDOM) & draw.getrandbits(self.RANDOM)
        return first | ((near ^ flips) << self.RANDOM)


class Signatures:
    """Values of every net of one netlist on the patterns."""

    def __init__(self, keys, patterns):
        self.keys = keys
        self.patterns = patterns
        self.mask = patterns.mask
        self.memo = {}

    def leaf(self, identity):
        return self.patterns.leaf(identity)

    def value(self, net):
        netlist = self.keys.netlist
        library = self.keys.library
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.keys.driver.get(current)
            if driver is None:
                self.memo[current] = self.leaf(("port", current))
                stack.pop()
                continue
            instance, pin = driver
            cell_type, pins = netlist.cells[instance]
            if library.cell_kind(cell_type) != "comb":
                self.memo[current] = self.leaf(("leaf", register_name(instance), pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if library.direction(cell_type, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            values["MASK"] = self.mask
            self.memo[current] = eval(library.evaluator(cell_type, pin), {}, values) & self.mask
            stack.pop()
        return self.memo[net]

    def identity(self, net):
        """The leaf that a net is, or None for a gate's output."""
        if net.startswith("1'b"):
            return None
        driver = self.keys.driver.get(net)
        if driver is None:
            return ("port", net)
        instance, pin = driver
        if self.keys.library.cell_kind(self.keys.netlist.cells[instance][0]) != "comb":
            return ("leaf", register_name(instance), pin)
        return None

    def cone(self, nets, limit=None):
        """Leaves of the nets' cones, or None if there are more than limit."""
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            identity = self.identity(current)
            if identity is not None:
                leaves.add(identity)
                if limit is not None and len(leaves) > limit:
                    return None
                continue
            instance, _ = self.keys.driver[current]
            cell_type, pins = self.keys.netlist.cells[instance]
            stack.extend(n for p, n in pins.items() if self.keys.library.direction(cell_type, p) == "input")
        return leaves

    def exhaustive(self, net, order):
        """A net's value on every assignment of the leaves in order."""
        width = 1 << len(order)
        mask = (1 << width) - 1
        values = {}
        for index, identity in enumerate(order):
            block = 1 << index
            repeat = mask // ((1 << (2 * block)) - 1)
            values[identity] = (((1 << block) - 1) << block) * repeat
        memo = {}
        library = self.keys.library
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            identity = self.identity(current)
            if identity is not None:
                memo[current] = values[identity]
                stack.pop()
                continue
            instance, pin = self.keys.driver[current]
            cell_type, pins = self.keys.netlist.cells[instance]
            inputs = {p: n for p, n in pins.items() if library.direction(cell_type, p) == "input"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            local = {p: memo[n] for p, n in inputs.items()}
            local["MASK"] = mask
            memo[current] = eval(library.evaluator(cell_type, pin), {}, local) & mask
            stack.pop()
        return memo[net]


def endpoints(netlist, library):
    """Inputs of registers, clock gates, macros and pads: (register name, pin) to net."""
    result = {}
    for instance, (cell_type, pins) in netlist.cells.items():
        if library.cell_kind(cell_type) == "comb":
            continue
        for pin, net in pins.items():
            if library.direction(cell_type, pin) in ("input", "inout"):
                result[(register_name(instance), pin)] = (instance, net)
    return result


# ---------------------------------------------------------------- layout view

class Layout:
    """The layout's netlist, with its drivers and loads kept up to date by the edits."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_register = {}
        for instance, (cell_type, pins) in netlist.cells.items():
            self.by_register.setdefault(register_name(instance), instance)
            for pin, net in pins.items():
                self.attach(instance, pin, net)
        self.operations = []

    def attach(self, instance, pin, net):
        cell_type = self.netlist.cells[instance][0]
        if self.library.direction(cell_type, pin) == "output":
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def detach(self, instance, pin, net):
        cell_type = self.netlist.cells[instance][0]
        if self.library.direction(cell_type, pin) == "output":
            del self.driver[net]
        else:
            self.loads[net].remove((instance, pin))

    def pin_net(self, instance, pin):
        cell = self.netlist.cells.get(instance)
        return None if cell is None else cell[1].get(pin)

    def make(self, name, cell_type, output_pin, net, inputs):
        self.operations.append(("make", name, cell_type, output_pin, net, inputs))
        self.netlist.cells[name] = (cell_type, {output_pin: net, **dict(inputs)})
        for pin, input_net in [(output_pin, net)] + list(inputs):
            self.attach(name, pin, input_net)

    def reconnect(self, instance, pin, net):
        old_net = self.pin_net(instance, pin)
        if old_net == net:
            return
        self.operations.append(("reconnect", instance, pin, old_net, net))
        if old_net is not None:
            self.detach(instance, pin, old_net)
        self.netlist.cells[instance][1][pin] = net
        self.attach(instance, pin, net)

    def delete(self, instance):
        self.operations.append(("delete", instance))
        for pin, net in self.netlist.cells[instance][1].items():
            self.detach(instance, pin, net)
        del self.netlist.cells[instance]

    def delete_net(self, net):
        self.operations.append(("delete_net", net))

    def sweep(self, nets):
        """Removes the gates that drive nothing any more, from the given nets back."""
        removed = []
        dead_nets = []
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in self.netlist.ports or net not in self.driver:
                continue
            instance, _ = self.driver[net]
            cell_type, pins = self.netlist.cells[instance]
            if self.library.cell_kind(cell_type) != "comb":
                continue
            outputs = [n for p, n in pins.items() if self.library.direction(cell_type, p) == "output"]
            if any(n in self.netlist.ports or any(self.library.outputs(self.netlist.cells[i][0])
                                                    for i, _ in self.loads[n]) for n in outputs):
                continue
            # antenna diodes and other loads without outputs go with the net
            for n in outputs:
                for load, _ in list(self.loads[n]):
                    removed.append(load)
                    self.delete(load)
            inputs = [n for p, n in pins.items() if self.library.direction(cell_type, p) == "input"]
            removed.append(instance)
            self.delete(instance)
            dead_nets.extend(outputs)
            queue.extend(inputs)
        for net in dead_nets:
            self.delete_net(net)
        return removed

    def tcl(self):
        lines = []
        for operation in self.operations:
            kind = operation[0]
            if kind == "make":
                _, name, cell_type, output_pin, net, inputs = operation
                lines.append(f"make_instance {name} {cell_type}")
                lines.append(f"make_net {net}")
                lines.append(f"connect_pin {net} {name}/{output_pin}")
                lines += [f"connect_pin {{{n}}} {name}/{p}" for p, n in inputs]
            elif kind == "reconnect":
                _, instance, pin, old_net, net = operation
                if old_net is not None:
                    lines.append(f"disconnect_pin {{{old_net}}} {{{instance}/{pin}}}")
                lines.append(f"connect_pin {{{net}}} {{{instance}/{pin}}}")
            elif kind == "delete":
                lines.append(f"delete_instance {{{operation[1]}}}")
            else:
                lines.append(f"delete_net {{{operation[1]}}}")
        return lines


def fanout_values(keys, values, net, value, limit):
    """Values of the nets in a net's comb fan-out once the net takes value,
    or None if the fan-out has more than limit gates."""
    netlist = keys.netlist
    library = keys.library
    loads = keys.loads
    cone = []
    seen = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, pin in loads.get(current, ()):
            cell_type, pins = netlist.cells[instance]
            if library.cell_kind(cell_type) != "comb":
                continue
            for out_pin in library.outputs(cell_type):
                out = pins.get(out_pin)
                if out is not None and out not in seen:
                    seen.add(out)
                    cone.append(out)
                    stack.append(out)
                    if len(cone) > limit:
                        return None
    changed = {net: value}
    pending = list(cone)
    while pending:
        later = []
        for current in pending:
            instance, pin = keys.driver[current]
            cell_type, pins = netlist.cells[instance]
            inputs = {p: n for p, n in pins.items() if library.direction(cell_type, p) == "input"}
            if any(n in seen and n not in changed for n in inputs.values()):
                later.append(current)
                continue
            local = {p: changed.get(n, values.value(n)) if n in seen else values.value(n)
                     for p, n in inputs.items()}
            local["MASK"] = values.mask
            changed[current] = eval(library.evaluator(cell_type, pin), {}, local) & values.mask
        if len(later) == len(pending):
            raise ValueError(f"loop in the fan-out of {net}")
        pending = later
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout database")
    parser.add_argument("--liberty", action="append", required=True, help="standard cell Liberty")
    parser.add_argument("--box-liberty", action="append", default=[], help="Liberty of pads and macros")
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells and nets")
    parser.add_argument("--proof-leaves", type=int, default=16,
                        help="most cone leaves for a gate reused by an exhaustive proof")
    parser.add_argument("--match-wide", action="store_true",
                        help="reuse gates too wide to prove on equal random values alone")
    parser.add_argument("--tcl", required=True, help="netlist edits to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--added", required=True, help="added cells, one a line")
    parser.add_argument("--removed", required=True, help="removed cells, one a line")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    args = parser.parse_args()

    library = Library(args.liberty, args.box_liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    layout = Layout(Netlist(args.layout), library)
    start_layout = Netlist(args.layout)
    old_keys = Keys(old, library)
    new_keys = Keys(new, library)
    old_keys.loads = defaultdict(list)
    for instance, (cell_type, pins) in old.cells.items():
        for pin, net in pins.items():
            if library.direction(cell_type, pin) != "output":
                old_keys.loads[net].append((instance, pin))

    old_ends = endpoints(old, library)
    new_ends = endpoints(new, library)
    if set(old_ends) != set(new_ends):
        gone = sorted(set(old_ends) - set(new_ends))[:10]
        came = sorted(set(new_ends) - set(old_ends))[:10]
        sys.exit(f"eco_cone: the registers or their pins differ (only old: {gone}; only new: {came})")

    # An input is changed where the two functions differ on a pattern. A
    # change of one term shows on few random patterns, so the patterns on
    # which it shows are the seeds of as many more drawn near them. Equal
    # values on every pattern are no proof: the final netlist is proved
    # against the patched RTL afterwards.
    first = Patterns()
    old_first = Signatures(old_keys, first)
    new_first = Signatures(new_keys, first)
    difference = 0
    for end in new_ends:
        difference |= old_first.value(old_ends[end][1]) ^ new_first.value(new_ends[end][1])
    seeds = [i for i in range(Patterns.RANDOM) if (difference >> i) & 1][:64]
    del old_first, new_first
    patterns = Patterns(seeds)
    old_values = Signatures(old_keys, patterns)
    new_values = Signatures(new_keys, patterns)
    changed = [end for end in sorted(new_ends)
               if old_values.value(old_ends[end][1]) != new_values.value(new_ends[end][1])]
    if not changed:
        sys.exit("eco_cone: the two syntheses give the same logic at every register, so there is nothing to patch")

    # The layout's own nets are reused: the flow has sized, buffered and
    # split the synthesis's gates, and turned some of their outputs over
    # with inverter pairs, so a gate's name alone does not give its function.
    layout_keys = Keys(start_layout, library)
    start_values = Signatures(layout_keys, patterns)
    layout_keys.index()
    layout_keys.loads = defaultdict(list)
    for instance, (cell_type, pins) in start_layout.cells.items():
        for pin, net in pins.items():
            if library.direction(cell_type, pin) != "output":
                layout_keys.loads[net].append((instance, pin))
    by_value = defaultdict(list)
    for net, (instance, pin) in layout_keys.driver.items():
        if library.cell_kind(start_layout.cells[instance][0]) == "comb":
            by_value[hash(start_values.value(net))].append(net)

    proved = [0]
    matched = [0]

    def reuse(new_net):
        """A layout net of the same function: one of the same structure, or one
        whose cone has the same few leaves and gives the same value on every
        assignment of them."""
        for _, _, net in layout_keys.by_key.get(new_keys.key(new_net), []):
            return net
        value = new_values.value(new_net)
        leaves = None
        for net in by_value.get(hash(value), []):
            if start_values.value(net) != value:
                continue
            if leaves is None:
                leaves = new_values.cone([new_net], args.proof_leaves) or "wide"
            if leaves == "wide":
                # Too wide to prove here: taken on the random patterns alone if
                # they are far from constant, and proved with the whole netlist.
                ones = bin(value).count("1")
                if args.match_wide and min(ones, patterns.width - ones) * 64 >= patterns.width:
                    matched[0] += 1
                    return net
                continue
            if start_values.cone([net], args.proof_leaves) != leaves:
                continue
            order = sorted(leaves)
            if new_values.exhaustive(new_net, order) == start_values.exhaustive(net, order):
                proved[0] += 1
                return net
        return None

    added = []
    built = {}
    counter = [0]

    def leaf_net(new_net):
        """Layout net of a register, macro, pad or port output in the new synthesis."""
        if new_net not in new_keys.driver:
            if new.ports.get(new_net) == "input":
                return new_net
            sys.exit(f"eco_cone: net {new_net} of the new cone has no driver")
        instance, pin = new_keys.driver[new_net]
        target = layout.by_register.get(register_name(instance))
        net = layout.pin_net(target, pin) if target else None
        if net is None:
            sys.exit(f"eco_cone: {register_name(instance)}/{pin} of the new cone is not in the layout")
        return net

    def leaf_net_of(identity):
        if identity[0] == "port":
            return identity[1]
        target = layout.by_register.get(identity[1])
        net = layout.pin_net(target, identity[2]) if target else None
        if net is None:
            sys.exit(f"eco_cone: the leaf {identity} is not in the layout")
        return net

    def tie(value):
        name = f"{args.prefix}_tie{'hi' if value == '1' else 'lo'}"
        if name not in built:
            cell, pin = ("sg13g2_tiehi", "L_HI") if value == "1" else ("sg13g2_tielo", "L_LO")
            layout.make(name, cell, pin, f"{name}_net", [])
            added.append(name)
            built[name] = f"{name}_net"
        return built[name]

    def build(new_net):
        """Layout net that carries new_net's function, making cells as needed."""
        if new_net.startswith("1'b"):
            return tie(new_net[-1])
        if new_net in built:
            return built[new_net]
        driver = new_keys.driver.get(new_net)
        if driver is None or library.cell_kind(new.cells[driver[0]][0]) != "comb":
            built[new_net] = leaf_net(new_net)
            return built[new_net]
        existing = reuse(new_net)
        if existing is not None:
            built[new_net] = existing
            return existing
        instance, pin = driver
        cell_type, pins = new.cells[instance]
        inputs = sorted((p, n) for p, n in pins.items() if library.direction(cell_type, p) == "input")
        if library.role(cell_type, pin) == "buffer":
            built[new_net] = build(inputs[0][1])
            return built[new_net]
        for other in library.outputs(cell_type):
            if other != pin and other in pins:
                sys.exit(f"eco_cone: {instance} drives two outputs, which the patch does not copy")
        index = counter[0]
        counter[0] += 1
        name = f"{args.prefix}_cell_{index}"
        net = f"{args.prefix}_net_{index}"
        built[new_net] = net
        connections = [(p, build(n)) for p, n in inputs]
        layout.make(name, cell_type, pin, net, connections)
        added.append(name)
        return net

    # ------------------------------------------------------------ patch point
    # A change of one term shows at the changed inputs only where one leaf of
    # the new cones has one value (bist_done high, say). One layout net that
    # takes that leaf in one more gate may then give every changed input its
    # new value. A patch is kept if, on the random patterns, every changed
    # input takes its new value and no other input changes.
    def cone_nets(keys, nets):
        seen = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b") or current not in keys.driver:
                continue
            instance, _ = keys.driver[current]
            cell_type, pins = keys.netlist.cells[instance]
            if library.cell_kind(cell_type) != "comb":
                continue
            seen.add(current)
            stack.extend(n for p, n in pins.items() if library.direction(cell_type, p) == "input")
        return seen

    layout_ends = {}
    for end in new_ends:
        target = layout.by_register.get(end[0])
        net = start_layout.cells[target][1].get(end[1]) if target in start_layout.cells else None
        if net is not None:
            layout_ends[end] = net
    missing = [end for end in changed if end not in layout_ends]
    if missing:
        sys.exit(f"eco_cone: changed inputs missing from the layout: {missing[:5]}")
    unlike = [end for end in changed
              if start_values.value(layout_ends[end]) != old_values.value(old_ends[end][1])]
    if unlike:
        sys.exit(f"eco_cone: the frozen layout differs from the frozen synthesis at {len(unlike)} "
                 f"changed inputs, so it was not built from it: {unlike[:5]}")
    layout_cone = sorted(cone_nets(layout_keys, [layout_ends[end] for end in changed]))
    end_by_net = defaultdict(list)
    for end, net in layout_ends.items():
        end_by_net[net].append(end)
    changed_set = set(changed)

    difference = 0
    for end in changed:
        difference |= start_values.value(layout_ends[end]) ^ new_values.value(new_ends[end][1])
    literals = []
    for identity in sorted(new_values.cone([new_ends[end][1] for end in changed])):
        leaf = new_values.leaf(identity)
        if difference & ~leaf & new_values.mask == 0:
            literals.append((identity, True))
        elif difference & leaf == 0:
            literals.append((identity, False))

    # the gate that joins a net (A side) and a leaf, for each wanted function
    joins = {("or", True): ("sg13g2_or2_1", "X", "A", "B"),
             ("and", True): ("sg13g2_nor2b_1", "Y", "B_N", "A"),
             ("or", False): ("sg13g2_nand2b_1", "Y", "A_N", "B"),
             ("and", False): ("sg13g2_and2_1", "X", "A", "B")}

    def fanout_size(net):
        values = fanout_values(layout_keys, start_values, net, start_values.value(net), 20000)
        return len(values) if values is not None else 20001

    substitution = None
    ranked = sorted(layout_cone, key=lambda n: (fanout_size(n), n))
    for identity, positive in literals:
        leaf = new_values.leaf(identity)
        for candidate in ranked:
            base = start_values.value(candidate)
            for operation in ("or", "and"):
                if operation == "or":
                    value = base | (leaf if positive else ~leaf & new_values.mask)
                else:
                    value = base & (~leaf & new_values.mask if positive else leaf)
                if value == base:
                    continue
                values = fanout_values(layout_keys, start_values, candidate, value, 20000)
                if values is None:
                    continue
                fixed = set()
                broken = False
                for net, net_value in values.items():
                    for end in end_by_net.get(net, ()):
                        if end in changed_set and net_value == new_values.value(new_ends[end][1]):
                            fixed.add(end)
                        elif end in changed_set or net_value != start_values.value(net):
                            broken = True
                if not broken and fixed == changed_set:
                    substitution = (candidate, identity, operation, positive)
                    break
            if substitution:
                break
        if substitution:
            break

    strategy = "cone"
    if substitution is not None:
        candidate, identity, operation, positive = substitution
        cell_type, output_pin, net_pin, leaf_pin = joins[(operation, positive)]
        leaf_layout_net = leaf_net_of(identity)
        leaf_text = f"{identity[1]}/{identity[2]}" if identity[0] == "leaf" else identity[1]
        joined = leaf_text if (operation == "or") == positive else f"not {leaf_text}"
        strategy = f"{candidate} {operation} {joined}"
        loads = [(i, p) for i, p in layout_keys.loads[candidate]
                 if library.outputs(start_layout.cells[i][0]) or library.cell_kind(start_layout.cells[i][0]) != "comb"]
        name = f"{args.prefix}_cell_0"
        net = f"{args.prefix}_net_0"
        layout.make(name, cell_type, output_pin, net, sorted([(net_pin, candidate), (leaf_pin, leaf_layout_net)]))
        added.append(name)
        for target, pin in loads:
            layout.reconnect(target, pin, net)
        removed = []
    if strategy == "cone":
        old_nets = []
        for end in changed:
            register, pin = end
            target = layout.by_register.get(register)
            if target is None:
                sys.exit(f"eco_cone: {register} is not in the layout")
            cell_type = layout.netlist.cells[target][0]
            if pin in ("CLK", "GATE_N") and library.cell_kind(cell_type) == "seq":
                sys.exit(f"eco_cone: the clock of {register} changes, which an ECO of this kind may not do")
            net = build(new_ends[end][1])
            old_nets.append(layout.pin_net(target, pin))
            layout.reconnect(target, pin, net)
        removed = layout.sweep([n for n in old_nets if n is not None])

    # ------------------------------------------------------------ self-check
    # On the same random patterns, every input at which the frozen layout
    # agrees with the frozen synthesis (all but those that scan rewired) has
    # the new synthesis's value in the patched layout.
    patched_values = Signatures(Keys(layout.netlist, library), patterns)
    compared = 0
    misses = []
    for end, (instance, net) in new_ends.items():
        target = layout.by_register.get(end[0])
        start_net = start_layout.cells[target][1].get(end[1]) if target in start_layout.cells else None
        if start_net is None or start_values.value(start_net) != old_values.value(old_ends[end][1]):
            continue
        compared += 1
        layout_net = layout.pin_net(target, end[1]) if target in layout.netlist.cells else None
        if layout_net is None or patched_values.value(layout_net) != new_values.value(net):
            misses.append(end)
    if misses:
        # the nets of the copied cones that lost the new synthesis's value
        for new_net, layout_net in sorted(built.items()):
            if layout_net in layout.netlist.ports or layout_net not in patched_values.keys.driver:
                continue
            if patched_values.value(layout_net) != new_values.value(new_net):
                driver = new_keys.driver.get(new_net)
                print(f"eco_cone: {layout_net} differs from {new_net} "
                      f"({new.cells[driver[0]][0] if driver else 'leaf'})", file=sys.stderr)
    if misses or compared < len(new_ends) // 2:
        sys.exit(f"eco_cone: {strategy}: the patched netlist differs from the new synthesis at "
                 f"{len(misses)} of {compared} inputs: {misses[:5]}")

    touched = set()
    for operation in layout.operations:
        if operation[0] == "make":
            touched.add(operation[4])
            touched.update(n for _, n in operation[5])
        elif operation[0] == "reconnect":
            touched.update(n for n in operation[3:] if n is not None)
    for operation in layout.operations:
        if operation[0] == "delete_net":
            touched.discard(operation[1])

    # ------------------------------------------------------------ outputs
    with open(args.tcl, "w") as channel:
        channel.write("# Netlist edits of the functional ECO, written by eco/eco_cone.py.\n")
        channel.write("\n".join(layout.tcl()) + "\n")
    with open(args.added, "w") as channel:
        channel.write("".join(f"{name}\n" for name in added))
    with open(args.removed, "w") as channel:
        channel.write("".join(f"{name}\n" for name in removed))
    with open(args.nets, "w") as channel:
        channel.write("".join(f"{name}\n" for name in sorted(touched)))
    lines = [f"ECO strategy       {strategy}",
             f"ECO patterns       {patterns.width}, {len(seeds)} seeds, changed inputs differ on "
             f"{bin(difference).count('1')}",
             f"ECO changed_inputs {len(changed)}",
             f"ECO cells_added    {len(added)}",
             f"ECO cells_removed  {len(removed)}",
             f"ECO nets_touched   {len(touched)}",
             f"ECO gates_proved   {proved[0]}",
             f"ECO gates_matched  {matched[0]}",
             f"ECO self_check     {compared} of {len(new_ends)} inputs equal to the new synthesis"]
    lines += [f"changed {register}/{pin}" for register, pin in changed]
    lines += [f"edit {' '.join(str(x) for x in operation)}" for operation in layout.operations]
    with open(args.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main()
