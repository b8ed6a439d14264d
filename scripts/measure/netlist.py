# ============================================================================
# netlist.py : structural Verilog and Liberty readers for the measurements
# ============================================================================
import re

# ---------------------------------------------------------------- Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.clock_pin = None
        self.directions = {}
        self.functions = {}
        self.mux_data = []

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]


def _liberty_groups(text):
    """Yields (name, body) for every cell group of a Liberty file."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            brace = text.find("{", position)
            close = text.find("}", position)
            if close < 0:
                raise ValueError("Liberty cell %s is not closed" % match.group(1))
            if 0 <= brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for name, body in _liberty_groups(text):
            cell = Cell(name)
            for pin, pin_body in re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                way = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                if way:
                    cell.directions[pin] = way.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    cell.functions[pin] = function.group(1).replace(" ", "")
            clocked = re.search(r'\bclocked_on\s*:\s*"([^"]*)"', body)
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif re.search(r'\bff\s*\(', body) and clocked:
                cell.kind = "flop"
                cell.clock_pin = clocked.group(1).strip("!() ")
            elif re.search(r'\blatch\s*\(', body):
                cell.kind = "latch"
            else:
                cell.kind = combinational_kind(cell)
            cells[name] = cell
    if not cells:
        raise ValueError("no cell in Liberty files %s" % " ".join(paths))
    return cells


def evaluate(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


def combinational_kind(cell):
    """Buffer, inverter or two-input mux, by the truth table of the one output."""
    outputs = [pin for pin in cell.outputs() if pin in cell.functions]
    if len(outputs) != 1:
        return "logic"
    function = cell.functions[outputs[0]]
    inputs = [pin for pin in cell.inputs() if re.search(r"\b%s\b" % re.escape(pin), function)]
    try:
        if len(inputs) == 1:
            low = evaluate(function, {inputs[0]: False})
            high = evaluate(function, {inputs[0]: True})
            if (low, high) == (False, True):
                return "buffer"
            if (low, high) == (True, False):
                return "inverter"
        if len(inputs) == 3:
            for select in inputs:
                first, second = [pin for pin in inputs if pin != select]
                for a, b in ((first, second), (second, first)):
                    table = [evaluate(function, {select: s, a: x, b: y}) == (y if s else x)
                             for s in (False, True) for x in (False, True) for y in (False, True)]
                    if all(table):
                        cell.mux_data = [a, b]
                        return "mux"
    except SyntaxError:
        return "logic"
    return "logic"


def mux_inputs(cell):
    return cell.mux_data


# ---------------------------------------------------------------- Verilog
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{};:,.#=])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError("unreadable text at line %d: %r" % (line, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    width = int(size) if size else 32
    if base == 10:
        bits = bin(int(digits))[2:]
    else:
        per = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xXzZ?":
                bits += "x" * per
            else:
                bits += bin(int(digit, base))[2:].zfill(per)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ValueError("the netlist ends inside a statement")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise ValueError("expected %r, found %r near token %d" % (expected, value, self.index))
        self.index += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of one connection expression, MSB first."""
        value = self.peek()
        if value == "{":
            self.take()
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if value is None:
            raise ValueError("the netlist ends inside a statement")
        kind = self.tokens[self.index][0]
        self.take()
        if kind == "based":
            return constant_bits(value)
        if kind == "number":
            return constant_bits("32'd" + value)
        if self.peek() == "[":
            high, low = self.range_()
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value in ("input", "output", "inout", "wire", "reg", ","):
                    continue
                if value == "[":
                    self.index -= 1
                    self.range_()
                    continue
                module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["'0"] * len(left) + right)[-len(left):]
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif value in ("parameter", "localparam", "specify", "timescale"):
                self.skip_to(";")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        direction = kind if kind in ("input", "output", "inout") else None
        span = None
        while True:
            value = self.take()
            if value in ("wire", "reg", "signed"):
                continue
            if value == "[":
                self.index -= 1
                span = self.range_()
                continue
            if value == ";":
                return
            if value == ",":
                continue
            if span is not None:
                module.ranges[value] = span
            if direction:
                module.directions[value] = direction
                if value not in module.ports:
                    module.ports.append(value)
            if self.peek() == "=":
                self.take()
                right = self.expression(module)
                module.assigns.append((module.bits(value), right))

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        if self.peek() == "[":
            self.range_()
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take()
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                connections[position] = self.expression(module)
                position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_modules(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise ValueError("%s: expected a module, found %r" % (path, parser.peek()))
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise ValueError("%s holds no module" % path)
    return modules


# ---------------------------------------------------------------- flat view
class Design:
    """Leaf instances of a netlist, flattened, with nets joined by assigns."""

    def __init__(self, path, top=None):
        modules = read_modules(path)
        if top is None:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ValueError("%s: cannot tell the top among %s" % (path, " ".join(tops)))
            top = tops[0]
        if top not in modules:
            raise ValueError("%s has no module %s" % (path, top))
        self.top = top
        self.parent = {}
        self.instances = []
        root = modules[top]
        self.ports = {}
        for port in root.ports:
            self.ports[port] = (root.directions.get(port, "inout"), root.bits(port))
        self._expand(modules, root, "", {})
        self.instances = [(cell, name, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
                          for cell, name, pins in self.instances]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and top-level names win, so they stay visible
        if second.startswith("'") or ("/" not in second and "/" in first):
            first, second = second, first
        self.parent[second] = first

    def _expand(self, modules, module, prefix, outer):
        def local(bit):
            if bit.startswith("'"):
                return bit
            return outer.get(bit, prefix + bit)

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(local(a), local(b))
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for key, bits in connections.items():
                    port = child.ports[key] if isinstance(key, int) else key
                    for inner, bit in zip(child.bits(port), bits):
                        mapping[inner] = local(bit)
                self._expand(modules, child, prefix + name + "/", mapping)
            else:
                pins = {key: [local(bit) for bit in bits] for key, bits in connections.items()}
                self.instances.append((cell, prefix + name, pins))

    def drivers(self, cells):
        """Map of net to (instance, pin) for every cell output, and input ports."""
        driver = {}
        for port, (direction, bits) in self.ports.items():
            if direction == "input":
                for bit in bits:
                    driver[self.find(bit)] = ("port", bit)
        for cell, name, pins in self.instances:
            info = cells.get(cell)
            if info is None:
                continue
            for pin in info.outputs():
                for net in pins.get(pin, []):
                    driver[net] = (name, pin)
        return driver
