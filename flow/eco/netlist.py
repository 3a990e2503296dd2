# ============================================================================
# netlist.py  Structural Verilog reader and logic cones
# ============================================================================

import hashlib
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


# ---- Reading -----------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, rest = text.split("'")
    base, digits = rest[0], rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + b if b in "01" else "1'bx" for b in bits]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.aliases = []
        self._read(list(tokens(open(path).read())))
        self._resolve()

    def _bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def _expr(self, toks, pos):
        kind, value = toks[pos]
        if kind == "sym" and value == "{":
            bits = []
            pos += 1
            while True:
                more, pos = self._expr(toks, pos)
                bits += more
                if toks[pos][1] == ",":
                    pos += 1
                    continue
                if toks[pos][1] == "}":
                    return bits, pos + 1
                raise ValueError("concatenation at token %d" % pos)
        if kind == "const":
            return constant_bits(value), pos + 1
        if kind != "id":
            raise ValueError("expression at token %d: %r" % (pos, toks[pos]))
        pos += 1
        if pos < len(toks) and toks[pos] == ("sym", "["):
            first = toks[pos + 1][1]
            if toks[pos + 2] == ("sym", ":"):
                last = toks[pos + 3][1]
                step = -1 if first >= last else 1
                return ["%s[%d]" % (value, i) for i in range(first, last + step, step)], pos + 5
            return ["%s[%d]" % (value, first)], pos + 3
        return self._bits(value), pos

    def _read(self, toks):
        pos = 0
        while toks[pos] != ("id", "module"):
            pos += 1
        while toks[pos] != ("sym", ";"):
            pos += 1
        pos += 1
        while toks[pos] != ("id", "endmodule"):
            kind, value = toks[pos]
            if value in ("input", "output", "inout", "wire"):
                pos += 1
                width = None
                if toks[pos] == ("sym", "["):
                    width = (toks[pos + 1][1], toks[pos + 3][1])
                    pos += 5
                while True:
                    name = toks[pos][1]
                    if width is not None:
                        self.widths[name] = width
                    if value != "wire":
                        self.ports[name] = value
                    pos += 1
                    if toks[pos][1] == ";":
                        break
                    pos += 1
                pos += 1
            elif value == "assign":
                lhs, pos = self._expr(toks, pos + 1)
                pos += 1
                rhs, pos = self._expr(toks, pos)
                if len(lhs) != len(rhs):
                    raise ValueError("assign widths differ at token %d" % pos)
                self.aliases += list(zip(lhs, rhs))
                pos += 1
            else:
                cell_type = value
                name = toks[pos + 1][1]
                pos += 3
                pins = {}
                while toks[pos] != ("sym", ")"):
                    if toks[pos] == ("sym", ","):
                        pos += 1
                        continue
                    pin = toks[pos + 1][1]
                    pos += 3
                    if toks[pos] == ("sym", ")"):
                        bits = []
                    else:
                        bits, pos = self._expr(toks, pos)
                    pos += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    for index, bit in enumerate(bits if len(bits) > 1 else []):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                self.cells[name] = (cell_type, pins)
                pos += 2

    def _resolve(self):
        # Aliases join into one net, named by a port bit or a constant first
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        def rank(bit):
            if bit.startswith("1'b"):
                return 0
            if bit.split("[")[0] in self.ports:
                return 1
            return 2

        for lhs, rhs in self.aliases:
            a, b = find(lhs), find(rhs)
            if a == b:
                continue
            if rank(b) <= rank(a):
                parent[a] = b
            else:
                parent[b] = a
        self.net_of = find
        self.cells = {name: (cell_type, {pin: find(bit) for pin, bit in pins.items()})
                      for name, (cell_type, pins) in self.cells.items()}
        self.port_bits = {}
        for port, direction in self.ports.items():
            for bit in self._bits(port):
                self.port_bits[bit] = (direction, find(bit))


# ---- Cones -------------------------------------------------------------------
def register_key(cell_name):
    # Yosys names a flop after its Q wire and adds the cell kind
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell_name)


class Cones:
    """Drivers, loads and structural signatures of a netlist's logic.

    outputs(cell_type) gives the output pins of a cell type, and
    sequential(cell_type) says whether its outputs start a cone.
    """

    def __init__(self, netlist, outputs, sequential):
        self.netlist = netlist
        self.outputs = outputs
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (cell_type, pins) in netlist.cells.items():
            out = outputs(cell_type)
            for pin, net in pins.items():
                if pin in out:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def leaf(self, net):
        if net.startswith("1'b"):
            return net
        if net not in self.driver:
            return "input " + net
        name, pin = self.driver[net]
        cell_type, _ = self.netlist.cells[name]
        if cell_type == "sg13g2_tiehi":
            return "1'b1"
        if cell_type == "sg13g2_tielo":
            return "1'b0"
        if self.sequential(cell_type):
            return "register %s %s" % (register_key(name), pin)
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_type, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs(cell_type))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack += missing
                continue
            text = cell_type + ":" + pin + "(" + ",".join(p + "=" + self.memo[n] for p, n in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Every input pin of a sequential cell, and every output port bit"""
        result = {}
        for name, (cell_type, pins) in self.netlist.cells.items():
            if not self.sequential(cell_type):
                continue
            for pin, net in pins.items():
                if pin not in self.outputs(cell_type):
                    result["register %s %s" % (register_key(name), pin)] = net
        for bit, (direction, net) in self.netlist.port_bits.items():
            if direction == "output":
                result["output " + bit] = net
        return result

    def cone_cells(self, nets):
        """The combinational cells behind the given nets, up to the leaves"""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            cell_type, pins = self.netlist.cells[name]
            stack += [n for p, n in pins.items() if p not in self.outputs(cell_type)]
        return cells
