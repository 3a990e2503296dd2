#!/usr/bin/env python3
# ============================================================================
# count_xb_stages.py  Register stages of the expansion bus in a netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

BUS_IN = "xb_in"
BUS_OUT = "xb_out"
BUS_WIDTH = 168
CLOCK_PORT = "clk_video"
TOP_STAGES = 4
PORT_STAGES = 1


class CheckError(Exception):
    pass


# ---- Liberty cells ---------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = False
        self.flop = None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    flop = None
    flop_depth = None
    with open(path) as handle:
        for line in handle:
            opened = line.count("{")
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell.sequential = True
                    if line.strip().startswith("ff"):
                        flop = {}
                        flop_depth = depth
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    if match.group(1) == "input":
                        cell.inputs.add(pin)
                    else:
                        cell.outputs.setdefault(pin, None)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cell.outputs[pin] = re.sub(r"[\s()]", "", match.group(1))
            elif flop is not None and depth == flop_depth + 1:
                match = re.match(r'\s*(\w+)\s*:\s*"([^"]*)"', line)
                if match:
                    flop[match.group(1)] = match.group(2)
            depth += opened - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if flop is not None and depth <= flop_depth:
                cell.flop = flop
                flop = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


def classify(cell):
    """buffer, inverter, flop, tie, diode or logic, with a flop's data pin"""
    if cell.flop is not None:
        next_state = cell.flop.get("next_state", "")
        names = set(re.findall(r"[A-Za-z_]\w*", next_state))
        data = "D" if "D" in names else (next_state if next_state in cell.inputs else None)
        if data is None:
            return "logic", None
        return "flop", data
    if cell.sequential:
        return "logic", None
    if not cell.inputs:
        return "tie", None
    if not cell.outputs:
        return "diode", None
    if len(cell.inputs) == 1 and len(cell.outputs) == 1:
        (single,) = cell.inputs
        (function,) = cell.outputs.values()
        if function == single:
            return "buffer", None
        if function in (f"!{single}", f"{single}'"):
            return "inverter", None
    return "logic", None


# ---- Structural Verilog ----------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X)


def tokenize(text, path):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot parse near {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on instance of {cell} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        """A reference as ('net', name, msb, lsb), ('const', text) or ('cat', parts)"""
        token = self.take()
        if token == "{":
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("cat", parts)
        if "'" in token or token.isdigit():
            return ("const", token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return ("net", token, msb, lsb)
        return ("net", token, None, None)


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        return [f"const:{int(text)}"]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["const:x"] * width
    value = int(digits, base)
    return [f"const:{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


def expand(module, expression, prefix):
    kind = expression[0]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "cat":
        return [bit for part in expression[1] for bit in expand(module, part, prefix)]
    _, name, msb, lsb = expression
    if msb is None:
        bits = module.bits(name)
    else:
        step = -1 if msb >= lsb else 1
        bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [prefix + bit for bit in bits]


# ---- Flat netlist ----------------------------------------------------------
class Flat:
    def __init__(self, cells):
        self.cells = cells
        self.alias = {}
        self.leaves = []
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.ports = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and top ports keep their names as the net's name.
        if second.startswith("const:") or second in self.ports:
            first, second = second, first
        self.alias[second] = first

    def build(self, modules, top):
        module = modules[top]
        for name in module.ports:
            for bit in module.bits(name):
                self.ports[bit] = module.directions.get(name, "input")
        self.flatten(modules, module, "")
        for leaf in self.leaves:
            cell, name, pins = leaf
            library = self.cells[cell]
            for pin, net in pins.items():
                net = self.find(net)
                if pin in library.outputs:
                    self.drivers[net].append((leaf, pin))
                else:
                    self.loads[net].append((leaf, pin))

    def flatten(self, modules, module, prefix):
        for left, right in module.assigns:
            left_bits = expand(module, left, prefix)
            right_bits = expand(module, right, prefix)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for first, second in zip(left_bits, right_bits):
                self.join(first, second)
        for cell, name, pins in module.instances:
            child = prefix + name + "/"
            if cell in modules:
                self.descend(modules, modules[cell], pins, module, prefix, child)
            elif cell in self.cells:
                connected = {}
                for pin, expression in pins.items():
                    if expression is not None:
                        (bit,) = expand(module, expression, prefix)
                        connected[pin] = bit
                self.leaves.append((cell, prefix + name, connected))
            else:
                self.leaves.append(("?" + cell, prefix + name, {}))
                self.cells.setdefault("?" + cell, Cell("?" + cell))
                for pin, expression in pins.items():
                    if expression is not None:
                        for bit in expand(module, expression, prefix):
                            self.leaves[-1][2][f"{pin}#{len(self.leaves[-1][2])}"] = bit

    def descend(self, modules, child_module, pins, module, prefix, child):
        for port, expression in pins.items():
            if expression is None:
                continue
            outer = expand(module, expression, prefix)
            inner = [child + bit for bit in child_module.bits(port)]
            if len(outer) != len(inner):
                raise CheckError(f"{child}: port {port} has {len(inner)} bits, connection {len(outer)}")
            for first, second in zip(outer, inner):
                self.join(first, second)
        self.flatten(modules, child_module, child)


# ---- Trace -----------------------------------------------------------------
def trace_bit(flat, bit, expected):
    """Every output reached from xb_in[bit], with its stages and inversions"""
    arrivals = []
    faults = []
    start = flat.find(f"{BUS_IN}[{bit}]")
    pending = [(start, 0, 0)]
    seen = set()
    while pending:
        net, stages, inverted = pending.pop()
        if (net, stages, inverted) in seen:
            faults.append(f"meets {net} twice, a loop")
            continue
        if stages > expected + 4:
            faults.append(f"passes more than {expected + 4} registers at {net}")
            continue
        seen.add((net, stages, inverted))
        if net in flat.ports and flat.ports[net] == "output":
            arrivals.append((net, stages, inverted))
        for (cell, name, pins), pin in flat.loads.get(net, []):
            kind, data = classify(flat.cells[cell])
            library = flat.cells[cell]
            if kind == "buffer" or kind == "inverter":
                flip = 1 if kind == "inverter" else 0
                for output in library.outputs:
                    if output in pins:
                        pending.append((flat.find(pins[output]), stages, inverted ^ flip))
            elif kind == "flop" and pin == data:
                check_clock(flat, name, pins, library, faults)
                for output, function in library.outputs.items():
                    if output in pins:
                        flip = 1 if function.startswith("!") or function.endswith("N") else 0
                        pending.append((flat.find(pins[output]), stages + 1, inverted ^ flip))
            elif kind == "flop" and pin in flop_scan_pins(library, data):
                continue
            elif kind == "diode":
                continue
            else:
                faults.append(f"enters pin {pin} of {cell.lstrip('?')} {name}")
    return arrivals, faults


def flop_scan_pins(library, data):
    names = set(re.findall(r"[A-Za-z_]\w*", library.flop.get("next_state", "")))
    return names - {data}


def check_clock(flat, name, pins, library, faults):
    clock = library.flop.get("clocked_on", "")
    if clock not in pins:
        faults.append(f"register {name} has no clock pin {clock!r} connected")
        return
    net = flat.find(pins[clock])
    for _ in range(64):
        if net == CLOCK_PORT:
            return
        drivers = flat.drivers.get(net, [])
        if len(drivers) != 1:
            break
        (cell, driver_name, driver_pins), _pin = drivers[0]
        kind, _ = classify(flat.cells[cell])
        if kind != "buffer":
            faults.append(f"register {name} is clocked through {cell} {driver_name}")
            return
        (input_pin,) = flat.cells[cell].inputs
        net = flat.find(driver_pins[input_pin])
    faults.append(f"register {name} is not clocked by {CLOCK_PORT}")


# ---- Main ------------------------------------------------------------------
def stages_text(count):
    return f"{count} register stage" + ("" if count == 1 else "s")


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read(), path), path).modules())
    return modules


def check(top_netlist, port_netlist, liberty):
    cells = read_liberty(liberty)
    paths = [port_netlist] + ([top_netlist] if top_netlist else [])
    modules = read_netlists(paths)
    top = "coua_sdi" if top_netlist else "sdi_port"
    expected = TOP_STAGES if top_netlist else PORT_STAGES
    if top not in modules or "sdi_port" not in modules:
        raise CheckError(f"the netlists define {sorted(modules)}, not {top} and sdi_port")
    flat = Flat(cells)
    flat.build(modules, top)
    unknown = sorted({cell.lstrip("?") for cell, _, _ in flat.leaves if cell.startswith("?")})
    print(f"{top}: {len(flat.leaves)} cells, {stages_text(expected)} expected on each of {BUS_WIDTH} bits")
    if unknown:
        print(f"note: {', '.join(unknown)} not in the Liberty library, taken as other logic")

    failures = 0
    histogram = defaultdict(int)
    for bit in range(BUS_WIDTH):
        if f"{BUS_IN}[{bit}]" not in flat.ports or f"{BUS_OUT}[{bit}]" not in flat.ports:
            print(f"FAIL bit {bit}: {BUS_IN}[{bit}] or {BUS_OUT}[{bit}] is not a port of {top}")
            failures += 1
            continue
        arrivals, faults = trace_bit(flat, bit, expected)
        target = flat.find(f"{BUS_OUT}[{bit}]")
        good = [a for a in arrivals if a[0] == target and a[1] == expected and a[2] == 0]
        others = [a for a in arrivals if a not in good]
        for net, stages, inverted in others:
            sense = ", inverted" if inverted else ""
            faults.append(f"reaches {net} after {stages_text(stages)}{sense}")
        if not good:
            faults.append(f"does not reach {BUS_OUT}[{bit}] after exactly {stages_text(expected)}")
        for net, stages, _ in arrivals:
            if net == target:
                histogram[stages] += 1
        if faults:
            failures += 1
            for fault in sorted(set(faults))[:4]:
                print(f"FAIL {BUS_IN}[{bit}] {fault}")
    counts = ", ".join(f"{bits} bits after {stages_text(stages)}" for stages, bits in sorted(histogram.items()))
    print(f"{BUS_IN} to {BUS_OUT}: {counts or 'no bit arrives'}")
    return failures


def break_copy(source, copy):
    """A copy in which one bus bit is taken from its neighbour"""
    with open(source) as handle:
        text = handle.read()
    broken, count = re.subn(rf"\({BUS_IN}\[5\]\)", f"({BUS_IN}[6])", text, count=1)
    if count != 1:
        raise CheckError(f"no connection of {BUS_IN}[5] to break in {source}")
    with open(copy, "w") as handle:
        handle.write(broken)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
    parser = argparse.ArgumentParser(description="Expansion bus register stages")
    parser.add_argument("--top", help="the top's netlist; without it the partition is checked alone")
    parser.add_argument("--port", required=True, help="the partition's netlist")
    parser.add_argument("--liberty", default=os.path.join(kit, "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--broken", metavar="COPY",
                        help="check a copy of the partition with one bit rewired, which must fail")
    arguments = parser.parse_args()

    try:
        if arguments.broken:
            os.makedirs(os.path.dirname(arguments.broken) or ".", exist_ok=True)
            break_copy(arguments.port, arguments.broken)
            print(f"broken copy {arguments.broken}: {BUS_IN}[5] replaced by {BUS_IN}[6] at its first load")
            failures = check(None, arguments.broken, arguments.liberty)
            if failures == 0:
                print("XB DEMO FAIL: the broken copy passed")
                return 1
            print(f"XB DEMO PASS: the broken copy failed on {failures} bits as it must")
            return 0
        failures = check(arguments.top, arguments.port, arguments.liberty)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"XB FAIL: {error}")
        return 1
    if failures:
        print(f"XB FAIL: {failures} of {BUS_WIDTH} bits")
        return 1
    expected = TOP_STAGES if arguments.top else PORT_STAGES
    print(f"XB PASS: every bit of {BUS_IN} reaches {BUS_OUT} after exactly {stages_text(expected)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
