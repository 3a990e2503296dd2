# ============================================================================
# patch.py  Functional patch of a routed database from a netlist
# ============================================================================
# Usage: openroad -python -exit flow/eco/patch.py RELEASE.odb NEW.v EDITS.tcl REPORT.json

import hashlib
import json
import math
import os
import random
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0] if "__file__" not in globals() else __file__)))
import netlist as nl

sys.setrecursionlimit(20000)

release_db, new_netlist, edits_file, report_file = sys.argv[1:5]
liberty_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
                            "sg13g2_stdcell_slow_1p08V_125C.lib")

PATTERNS = 32768
MASK = (1 << PATTERNS) - 1
MAX_FANOUT = 8
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
TIE = {"1'b1": ("sg13g2_tiehi", "L_HI"), "1'b0": ("sg13g2_tielo", "L_LO")}
SCAN_PINS = {"SCD", "SCE"}


# ---- Cell functions from the slow Liberty ----------------------------------
def read_functions(path):
    functions = {}
    outputs = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell:
            functions[(cell, pin)] = match.group(1)
    return functions, outputs


functions, lib_outputs = read_functions(liberty_file)


def compile_function(text):
    if text.strip() in ("0", "1"):
        value = MASK if text.strip() == "1" else 0
        return lambda pins: value
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r'pins["\1"]', code)
    return eval("lambda pins: (" + code + ") & MASK")


compiled = {}


def evaluator(cell_type, pin):
    key = (cell_type, pin)
    if key not in compiled:
        compiled[key] = compile_function(functions[key])
    return compiled[key]


def is_sequential(cell_type):
    if cell_type.startswith("RM_") or "lgcp" in cell_type:
        return True
    text = [f for (c, _), f in functions.items() if c == cell_type]
    return any(f in ("IQ", "IQN") or "int_GATE" in f for f in text)


sequential_cache = {}


def sequential(cell_type):
    if cell_type not in sequential_cache:
        sequential_cache[cell_type] = is_sequential(cell_type)
    return sequential_cache[cell_type]


def leaf_vector(key):
    seed = int(hashlib.sha256(key.encode()).hexdigest()[:16], 16)
    return random.Random(seed).getrandbits(PATTERNS)


# ---- Release database ------------------------------------------------------
db = odb.dbDatabase.create()
odb.read_db(db, release_db)
block = db.getChip().getBlock()


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    """Connectivity of the routed database, as plain tables"""

    def __init__(self):
        self.cells = {}
        self.location = {}
        self.net_driver = {}
        self.net_loads = {}
        self.net_ports = {}
        self.clock_nets = set()
        for inst in block.getInsts():
            name = inst.getName()
            master = inst.getMaster()
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None:
                    continue
                pin = iterm.getMTerm().getName()
                pins[pin] = net.getName()
                if iterm.isOutputSignal():
                    self.net_driver[net.getName()] = (name, pin)
                else:
                    self.net_loads.setdefault(net.getName(), []).append((name, pin))
            self.cells[name] = (master.getName(), pins)
            box = inst.getBBox()
            self.location[name] = ((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0)
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None:
                continue
            self.net_ports.setdefault(net.getName(), []).append((bterm.getName(), bterm.getIoType()))
        for net in block.getNets():
            if net.getSigType() == "CLOCK":
                self.clock_nets.add(net.getName())

    def outputs(self, cell_type):
        return lib_outputs.get(cell_type, set()) if not cell_type.startswith("RM_") else None

    def is_output(self, cell_type, pin):
        if cell_type.startswith("RM_"):
            return "DOUT" in pin
        return pin in lib_outputs.get(cell_type, set())


design = Design()
new = nl.Netlist(new_netlist)


def netlist_outputs(cell_type):
    if cell_type.startswith("RM_"):
        return {pin for pin in ["A_DOUT[%d]" % i for i in range(64)] + ["B_DOUT[%d]" % i for i in range(64)]}
    return lib_outputs.get(cell_type, set())


# ---- Simulation vectors ----------------------------------------------------
# Every register output, macro output and input port bit gets the same random
# vector in both designs, keyed by its name. A net's vector is its function
# over 32768 random patterns, so equal vectors mark equal logic.
def register_key(cell_name):
    return nl.register_key(unescape(cell_name))


class Vectors:
    def __init__(self, driver_of, cell_of, inputs_of, is_port_input, constant):
        self.driver_of = driver_of
        self.cell_of = cell_of
        self.inputs_of = inputs_of
        self.is_port_input = is_port_input
        self.constant = constant
        self.memo = {}

    def leaf(self, net):
        value = self.constant(net)
        if value is not None:
            return value
        driver = self.driver_of(net)
        if driver is None:
            port = self.is_port_input(net)
            return leaf_vector("input " + port) if port else 0
        name, pin = driver
        cell_type = self.cell_of(name)
        if sequential(cell_type):
            return leaf_vector("register %s %s" % (register_key(name), pin))
        return None

    def vector(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            name, pin = self.driver_of(current)
            cell_type = self.cell_of(name)
            inputs = self.inputs_of(name)
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack += missing
                continue
            self.memo[current] = evaluator(cell_type, pin)({p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]


def new_driver(net):
    return new_cones.driver.get(net)


new_cones = nl.Cones(new, netlist_outputs, sequential)
new_port_inputs = {net: bit for bit, (direction, net) in new.port_bits.items() if direction == "input"}
new_vectors = Vectors(
    new_driver,
    lambda name: new.cells[name][0],
    lambda name: {p: n for p, n in new.cells[name][1].items() if p not in netlist_outputs(new.cells[name][0])},
    lambda net: new_port_inputs.get(net),
    lambda net: MASK if net == "1'b1" else (0 if net in ("1'b0", "1'bx") else None))

db_port_inputs = {}
for net, ports in design.net_ports.items():
    for port, io in ports:
        if io == "INPUT":
            db_port_inputs[net] = unescape(port)
db_vectors = Vectors(
    lambda net: design.net_driver.get(net),
    lambda name: design.cells[name][0],
    lambda name: {p: n for p, n in design.cells[name][1].items()
                  if not design.is_output(design.cells[name][0], p)},
    lambda net: db_port_inputs.get(net),
    lambda net: None)

# ---- Endpoints -------------------------------------------------------------
db_registers = {}
for name, (cell_type, pins) in design.cells.items():
    if sequential(cell_type):
        db_registers[register_key(name)] = name

# A register pin whose new cone reads a new register has changed for
# certain. The vectors find the rest, and sign-off's equivalence check
# judges the result.
new_registers = [name for name, (cell_type, pins) in new.cells.items()
                 if sequential(cell_type) and nl.register_key(name) not in db_registers]
reads_new = set()
front = [new.cells[name][1]["Q"] for name in new_registers]
while front:
    net = front.pop()
    if net in reads_new:
        continue
    reads_new.add(net)
    for load, _ in new_cones.loads.get(net, []):
        load_type, load_pins = new.cells[load]
        if sequential(load_type):
            continue
        front += [n for p, n in load_pins.items() if p in netlist_outputs(load_type)]

changed = []
for name, (cell_type, pins) in new.cells.items():
    if not sequential(cell_type):
        continue
    key = nl.register_key(name)
    if key not in db_registers:
        continue
    db_name = db_registers[key]
    db_pins = design.cells[db_name][1]
    for pin, net in pins.items():
        if pin in netlist_outputs(cell_type):
            continue
        if pin not in db_pins:
            raise SystemExit("patch: %s has no pin %s in the database" % (db_name, pin))
        if net in reads_new or new_vectors.vector(net) != db_vectors.vector(db_pins[pin]):
            changed.append((db_name, pin, net))

db_outputs = {}
for net, ports in design.net_ports.items():
    for port, io in ports:
        if io == "OUTPUT":
            db_outputs[unescape(port)] = net
changed_outputs = []
for bit, (direction, net) in new.port_bits.items():
    if direction != "output" or bit.startswith("scan_out"):
        continue
    if bit not in db_outputs:
        raise SystemExit("patch: output %s is not in the database" % bit)
    if new_vectors.vector(net) != db_vectors.vector(db_outputs[bit]):
        changed_outputs.append((bit, net))
if changed_outputs:
    raise SystemExit("patch: outputs changed, which the partition's budgets do not allow: %s" % changed_outputs[:5])

print("patch: %d changed register pins, %d new registers" % (len(changed), len(new_registers)))

# ---- Nets that carry each function ------------------------------------------
by_vector = {}
for net in set(design.net_driver) | set(db_port_inputs):
    if net in design.clock_nets:
        continue
    by_vector.setdefault(db_vectors.vector(net), []).append(net)

load_count = {net: len([l for l in loads if design.cells[l[0]][0] != "sg13g2_antennanp"])
              for net, loads in design.net_loads.items()}


def net_place(net):
    driver = design.net_driver.get(net)
    if driver is not None:
        return design.location[driver[0]]
    loads = design.net_loads.get(net, [])
    if loads:
        return design.location[loads[0][0]]
    return (0.0, 0.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ---- Patch -----------------------------------------------------------------
edits = []
disconnected = []
new_cells = {}
new_nets = set()
connections = []
realized = {}
counter = [0]


def fresh(prefix):
    counter[0] += 1
    return "eco_%s_%d" % (prefix, counter[0])


def add_cell(name, cell_type, near):
    new_cells[name] = {"type": cell_type, "pins": {}, "near": near}


def connect(cell, pin, net):
    new_cells[cell]["pins"][pin] = net
    if net in load_count:
        load_count[net] += 1


def tie(value, near):
    cell_type, pin = TIE[value]
    name = fresh("tie")
    net = fresh("net")
    add_cell(name, cell_type, near)
    new_nets.add(net)
    new_cells[name]["pins"][pin] = net
    return net


# A release net that is far from the new gate gets a buffer beside its
# driver, so that the long wire to the patch loads the buffer and not the
# release gate, whose other paths then keep their timing.
FAR_UM = 60.0
isolated = {}
anchored = set()


# One buffer serves every new load of a release net. Its output may fan out
# beyond the limit here, since the patch's repair buffers it as a tree.
def isolate(net):
    if net in isolated:
        return isolated[net]
    cell = fresh("cell")
    output = fresh("net")
    new_nets.add(output)
    add_cell(cell, "sg13g2_buf_2", net_place(net))
    anchored.add(cell)
    new_cells[cell]["pins"]["X"] = output
    connect(cell, "A", net)
    isolated[net] = output
    return output


def buffer_depth(net):
    """Buffers between a net and the gate that makes its signal"""
    depth = 0
    while depth < 50:
        driver = design.net_driver.get(net)
        if driver is None:
            return depth
        cell_type, pins = design.cells[driver[0]]
        if not (cell_type.startswith("sg13g2_buf_") or cell_type.startswith("sg13g2_dlygate")):
            return depth
        depth += 1
        net = pins["A"]
    return depth


# Among the release nets that carry a function, the one nearest the root of
# its buffer tree is taken, since each buffer of the tree costs as much as
# 200 um of wire.
def rare(vector):
    """A function that is almost constant on the patterns, so equal vectors prove little"""
    ones = bin(vector).count("1")
    return ones < RARE or ones > PATTERNS - RARE


# A net whose vector is constant or nearly so is never taken from the
# release: a 12-input AND reads 0 on every pattern, and three registers
# then took a tie net in place of their carry and read-back logic.
RARE = 256


def reuse(vector, near):
    if rare(vector):
        return None
    best = None
    for net in by_vector.get(vector, []):
        if load_count.get(net, 0) >= MAX_FANOUT:
            continue
        far = distance(net_place(net), near)
        score = far + (200 * buffer_depth(net) if net in design.net_driver else 0)
        if best is None or score < best[0]:
            best = (score, net, far)
    if best is None:
        return None
    net = best[1]
    if net in new_nets or not strong(net) or best[2] > FAR_UM:
        return net if net in new_nets else isolate(net)
    return net


# Flops and the larger buffers take a near load directly. A release gate
# or an input port gets only the input of one new buffer beside it, since a
# few more loads on a small gate slowed its own paths by 0.4 ns, and a port
# net's loads are held buffers that the repair cannot split.
def strong(net):
    driver = design.net_driver.get(net)
    if driver is None:
        return False
    cell_type = design.cells[driver[0]][0]
    return sequential(cell_type) or re.match(r"sg13g2_buf_(4|8|16)$", cell_type) is not None


def split(vector, near):
    """A new buffer that takes over two loads of a full net of this function"""
    if rare(vector):
        return None
    options = [(distance(net_place(n), near), n) for n in by_vector.get(vector, [])
               if n not in new_nets and len(design.net_loads.get(n, [])) >= 2]
    if not options:
        return None
    source = min(options)[1]
    moved = sorted(design.net_loads[source], key=lambda l: distance(design.location[l[0]], near))
    moved = [l for l in moved if design.cells[l[0]][0] != "sg13g2_antennanp" and l not in moved_loads][:2]
    cell = fresh("cell")
    output = fresh("net")
    new_nets.add(output)
    add_cell(cell, "sg13g2_buf_2", net_place(source))
    anchored.add(cell)
    new_cells[cell]["pins"]["X"] = output
    new_cells[cell]["pins"]["A"] = source
    load_count[source] += 1 - len(moved)
    load_count[output] = len(moved)
    for load in moved:
        moved_loads.add(load)
        disconnected.append((load[0], load[1], source))
        connections.append((load[0], load[1], output))
    by_vector[vector].append(output)
    return output


moved_loads = set()


def realize(net, near):
    """A database net or a new net that carries the new netlist's net"""
    if net in ("1'b1", "1'b0"):
        return tie(net, near)
    if net in realized:
        known = realized[net]
        if known not in load_count or load_count[known] < MAX_FANOUT:
            return known
    found = reuse(new_vectors.vector(net), near)
    if found is not None:
        realized[net] = found
        return found
    driver = new_driver(net)
    if driver is None or sequential(new.cells[driver[0]][0]) and driver[0] not in new_flop_names:
        found = split(new_vectors.vector(net), near)
        if found is not None:
            realized[net] = found
            return found
    if driver is None:
        raise SystemExit("patch: no free net carries input %s" % new_port_inputs.get(net, net))
    name, pin = driver
    cell_type, pins = new.cells[name]
    if sequential(cell_type):
        if name not in new_flop_names:
            raise SystemExit("patch: no free net carries register output %s" % name)
        output = new_flop_q[name]
        realized[net] = output
        return output
    cell = fresh("cell")
    output = fresh("net")
    new_nets.add(output)
    add_cell(cell, cell_type, near)
    new_cells[cell]["pins"][pin] = output
    realized[net] = output
    for input_pin, input_net in pins.items():
        if input_pin in netlist_outputs(cell_type):
            continue
        connect(cell, input_pin, realize(input_net, near))
    return output


# New registers first, so that their outputs exist for the cones
new_flop_names = {}
new_flop_q = {}
for name in new_registers:
    cell_type, pins = new.cells[name]
    if cell_type not in SCAN_FLOP:
        raise SystemExit("patch: new register %s is a %s" % (name, cell_type))
    db_name = escape(name)
    new_flop_names[name] = db_name
    q_net = fresh("net")
    new_nets.add(q_net)
    new_flop_q[name] = q_net


def cone_place(net):
    """Where the leaves of a new netlist net lie in the database"""
    points = []
    for cell in new_cones.cone_cells([net]) or []:
        for pin, input_net in new.cells[cell][1].items():
            leaf = new_cones.leaf(input_net)
            if leaf and leaf.startswith("register "):
                key = leaf.split()[1]
                if key in db_registers:
                    points.append(design.location[db_registers[key]])
    leaf = new_cones.leaf(net)
    if leaf and leaf.startswith("register ") and leaf.split()[1] in db_registers:
        points.append(design.location[db_registers[leaf.split()[1]]])
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest_release_registers(name, wanted=4):
    """Places of the release registers closest to a new one in the netlist"""
    seen = {name}
    front = [name]
    points = []
    while front and len(points) < wanted:
        following = []
        for cell in front:
            for pin, net in new.cells[cell][1].items():
                neighbours = [l for l, _ in new_cones.loads.get(net, [])]
                if net in new_cones.driver:
                    neighbours.append(new_cones.driver[net][0])
                for other in neighbours:
                    if other in seen:
                        continue
                    seen.add(other)
                    key = nl.register_key(other)
                    if sequential(new.cells[other][0]) and key in db_registers:
                        points.append(design.location[db_registers[key]])
                    else:
                        following.append(other)
        front = following
    return points


flop_near = {}
for name in new_registers:
    near = cone_place(new.cells[name][1]["D"])
    if near is None:
        points = []
        for load, _ in new_cones.loads.get(new.cells[name][1]["Q"], []):
            for load_net in [new.cells[load][1][p] for p in netlist_outputs(new.cells[load][0])
                             if p in new.cells[load][1]]:
                point = cone_place(load_net)
                if point:
                    points.append(point)
        if not points:
            points = nearest_release_registers(name)
        if not points:
            raise SystemExit("patch: no place for new register %s" % name)
        near = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    flop_near[name] = near

# Reconnect each changed pin of a kept register to its new cone
for db_name, pin, net in changed:
    near = design.location[db_name]
    disconnected.append((db_name, pin, design.cells[db_name][1][pin]))
    target = realize(net, near)
    connections.append((db_name, pin, target))
    if target in load_count:
        load_count[target] += 1

print("patch: %d cells from the new netlist so far" % len(new_cells))

# ---- New registers ---------------------------------------------------------
# Each new flop takes a free sink of the nearest leaf of the clock tree, so
# that no branch of the tree changes, and is placed beside that leaf's sinks.
def trace_back(net):
    """The flop or input port that drives a net through buffers"""
    while True:
        driver = design.net_driver.get(net)
        if driver is None:
            return ("input", db_port_inputs.get(net))
        name, pin = driver
        cell_type, pins = design.cells[name]
        if sequential(cell_type):
            return ("register", name)
        inputs = [n for p, n in pins.items() if not design.is_output(cell_type, p)]
        if len(inputs) != 1:
            return ("logic", name)
        net = inputs[0]


leaves = {}
for name, (cell_type, pins) in design.cells.items():
    if not sequential(cell_type) or "CLK" not in pins or cell_type.startswith("RM_"):
        continue
    leaves.setdefault(pins["CLK"], []).append(name)
leaf_free = {}
free_clock = db_vectors.vector(db_port_inputs and [n for n, p in db_port_inputs.items() if p == "clk_video"][0])
for net, sinks in leaves.items():
    driver = design.net_driver.get(net)
    if driver is None or sequential(design.cells[driver[0]][0]):
        continue
    if db_vectors.vector(net) != free_clock or not net.startswith("clknet_leaf_"):
        continue
    if len(design.net_loads.get(net, [])) < MAX_FANOUT:
        points = [design.location[s] for s in sinks]
        leaf_free[net] = [MAX_FANOUT - len(design.net_loads[net]),
                          (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))]

# A flop whose nearest free sink lies farther than LEAF_UM gets a new leaf
# buffer beside it instead, of the same kind as the leaves, on the nearest
# branch of the tree that has a free load.
LEAF_UM = 80.0
branches = {}
for name, (cell_type, pins) in design.cells.items():
    if pins.get("X") in leaves and pins.get("X", "").startswith("clknet_leaf_"):
        branch = pins.get("A")
        if branch and branch in design.net_driver and len(design.net_loads.get(branch, [])) < MAX_FANOUT:
            branches[branch] = [MAX_FANOUT - len(design.net_loads[branch]), net_place(branch), cell_type]
new_leaves = []
clock_choice = {}
for name in sorted(new_registers, key=lambda n: flop_near[n]):
    near = flop_near[name]
    options = [(distance(place, near), net) for net, (free, place) in leaf_free.items() if free > 0]
    if options and min(options)[0] <= LEAF_UM:
        score, net = min(options)
        leaf_free[net][0] -= 1
        clock_choice[name] = net
        place = leaf_free[net][1]
        flop_near[name] = ((near[0] + place[0]) / 2, (near[1] + place[1]) / 2)
        continue
    open_leaves = [(distance(place, near), net) for net, place, free in new_leaves if free[0] > 0]
    if open_leaves and min(open_leaves)[0] <= LEAF_UM:
        score, net = min(open_leaves)
        for entry in new_leaves:
            if entry[0] == net:
                entry[2][0] -= 1
        clock_choice[name] = net
        continue
    choices = [(distance(place, near), net) for net, (free, place, kind) in branches.items() if free > 0]
    if not choices:
        raise SystemExit("patch: no clock leaf or branch has a free load near %s" % name)
    score, branch = min(choices)
    branches[branch][0] -= 1
    cell = "eco_clock_%d" % (len(new_leaves) + 1)
    output = "eco_clock_net_%d" % (len(new_leaves) + 1)
    new_nets.add(output)
    add_cell(cell, branches[branch][2], near)
    anchored.add(cell)
    new_cells[cell]["pins"]["X"] = output
    connect(cell, "A", branch)
    new_leaves.append([output, near, [MAX_FANOUT - 1]])
    clock_choice[name] = output

for name in new_registers:
    cell_type, pins = new.cells[name]
    db_name = new_flop_names[name]
    near = flop_near[name]
    add_cell(db_name, SCAN_FLOP[cell_type], near)
    new_cells[db_name]["pins"]["Q"] = new_flop_q[name]
    connect(db_name, "CLK", clock_choice[name])
    connect(db_name, "D", realize(pins["D"], near))
    connect(db_name, "RESET_B", realize(pins.get("RESET_B", "1'b1"), near))
    connect(db_name, "SCE", realize("scan_en", near))

# ---- Scan chains -----------------------------------------------------------
# The new flops go into the existing chains in groups by place, each group
# in front of the kept flop nearest to it, so that the chains keep their
# ends and the shift path stays short.
chain_next = {}
for name, (cell_type, pins) in design.cells.items():
    if "SCD" in pins:
        kind, source = trace_back(pins["SCD"])
        if kind == "register":
            chain_next.setdefault(source, []).append(name)
inner = [name for sources in chain_next.values() for name in sources]

groups = []
for name in sorted(new_registers, key=lambda n: (round(flop_near[n][1] / 100), flop_near[n][0])):
    if groups and distance(flop_near[groups[-1][-1]], flop_near[name]) < 100:
        groups[-1].append(name)
    else:
        groups.append([name])

stitched = []
used = set()
for group in groups:
    centre = (sum(flop_near[n][0] for n in group) / len(group), sum(flop_near[n][1] for n in group) / len(group))
    after = min((distance(design.location[n], centre), n) for n in inner if n not in used)[1]
    used.add(after)
    scan_net = design.cells[after][1]["SCD"]
    previous = scan_net
    order = []
    remaining = list(group)
    point = net_place(scan_net)
    while remaining:
        nearest = min(remaining, key=lambda n: distance(flop_near[n], point))
        remaining.remove(nearest)
        order.append(nearest)
        point = flop_near[nearest]
    for name in order:
        connect(new_flop_names[name], "SCD", previous)
        previous = new_flop_q[name]
    disconnected.append((after, "SCD", scan_net))
    connections.append((after, "SCD", previous))
    stitched.append({"before": after, "flops": [new_flop_names[n] for n in order]})

# ---- Dead logic ------------------------------------------------------------
# A kept gate whose outputs no longer reach any load is removed, with the
# antenna diodes on its nets, until none is left.
loads_now = {net: set(loads) for net, loads in design.net_loads.items()}
for db_name, pin, net in disconnected:
    loads_now[net].discard((db_name, pin))
for cell, data in new_cells.items():
    for pin, net in data["pins"].items():
        if not design.is_output(data["type"], pin):
            loads_now.setdefault(net, set()).add((cell, pin))
for db_name, pin, net in connections:
    loads_now.setdefault(net, set()).add((db_name, pin))

removable = lambda cell_type: not sequential(cell_type) and cell_type in lib_outputs and lib_outputs[cell_type]
dead_cells = []
dead_nets = []
work = set(design.net_driver)
while work:
    net = work.pop()
    driver = design.net_driver.get(net)
    if driver is None or driver[0] in dead_cells:
        continue
    if design.net_ports.get(net):
        continue
    real = [l for l in loads_now.get(net, set()) if l[0] in new_cells or design.cells[l[0]][0] != "sg13g2_antennanp"]
    if real:
        continue
    name, _ = driver
    cell_type, pins = design.cells[name]
    if not removable(cell_type):
        continue
    outputs = [n for p, n in pins.items() if design.is_output(cell_type, p)]
    if any([l for l in loads_now.get(o, set()) if l[0] in new_cells or design.cells[l[0]][0] != "sg13g2_antennanp"]
           for o in outputs):
        continue
    dead_cells.append(name)
    for output in outputs:
        dead_nets.append(output)
        for diode, _ in loads_now.get(output, set()):
            dead_cells.append(diode)
    for pin, input_net in pins.items():
        if not design.is_output(cell_type, pin):
            loads_now[input_net].discard((name, pin))
            work.add(input_net)

# ---- Places ----------------------------------------------------------------
# Each new gate starts between the pins that it joins, found by averaging
# over the patch a few times. The buffers on release nets stay beside the
# release driver, so that the long wire is theirs.
place = {cell: data["near"] for cell, data in new_cells.items()}
net_cells = {}
for cell, data in new_cells.items():
    for pin, net in data["pins"].items():
        net_cells.setdefault(net, set()).add(cell)
for db_name, pin, net in connections:
    net_cells.setdefault(net, set()).add(db_name)
fixed = {}
for net in net_cells:
    driver = design.net_driver.get(net)
    points = [design.location[l[0]] for l in design.net_loads.get(net, [])][:4]
    if driver is not None:
        points.append(design.location[driver[0]])
    fixed[net] = points
for _ in range(20):
    for cell, data in new_cells.items():
        if cell in new_flop_names.values() or cell in anchored:
            continue
        points = []
        for pin, net in data["pins"].items():
            points += fixed.get(net, [])
            points += [place[c] if c in place else design.location[c] for c in net_cells[net] if c != cell]
        if points:
            place[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# ---- Edits -----------------------------------------------------------------
dbu = block.getDbUnitsPerMicron()
die = block.getCoreArea()
lines = ["# Generated by flow/eco/patch.py from %s and %s" % (release_db, new_netlist),
         "set block [ord::get_db_block]",
         "set db [ord::get_db]"]
for net in sorted(new_nets):
    lines.append("odb::dbNet_create $block {%s}" % net)
for cell in sorted(new_cells):
    data = new_cells[cell]
    x = min(max(int(place[cell][0] * dbu), die.xMin()), die.xMax() - 10 * dbu)
    y = min(max(int(place[cell][1] * dbu), die.yMin()), die.yMax() - 10 * dbu)
    lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] {%s}]" % (data["type"], cell))
    lines.append("$inst setLocation %d %d" % (x, y))
    lines.append("$inst setPlacementStatus PLACED")
    for pin, net in sorted(data["pins"].items()):
        lines.append("[$inst findITerm %s] connect [$block findNet {%s}]" % (pin, net))
# A moved load can be a gate that the sweep removes
dead = set(dead_cells)
for db_name, pin, net in disconnected:
    if db_name not in dead:
        lines.append("[[$block findInst {%s}] findITerm %s] disconnect" % (db_name, pin))
for db_name, pin, net in connections:
    if db_name in dead:
        continue
    lines.append("[[$block findInst {%s}] findITerm %s] connect [$block findNet {%s}]" % (db_name, pin, net))
with open(edits_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# The removal runs before the incremental global route starts, so the
# router never holds a net that is later destroyed. Nets that lose a pin
# lose their wires, which still name the removed pins.
dead_inputs = set()
for cell in dead_cells:
    for pin, net in design.cells[cell][1].items():
        if not design.is_output(design.cells[cell][0], pin) and net not in dead_nets:
            dead_inputs.add(net)
lines = ["# Generated by flow/eco/patch.py from %s and %s" % (release_db, new_netlist),
         "set block [ord::get_db_block]"]
for net in sorted(dead_inputs):
    lines.append("set wire [[$block findNet {%s}] getWire]" % net)
    lines.append("if {$wire ne \"NULL\"} { odb::dbWire_destroy $wire }")
for cell in dead_cells:
    lines.append("odb::dbInst_destroy [$block findInst {%s}]" % cell)
for net in dead_nets:
    lines.append("odb::dbNet_destroy [$block findNet {%s}]" % net)
with open(edits_file.replace("_edits.tcl", "_remove.tcl"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

count = {}
for data in new_cells.values():
    count[data["type"]] = count.get(data["type"], 0) + 1
# The patched synthesis's own cells behind the changed pins and the new
# registers, new registers included, against which the ECO's cell count is
# judged
cone_nets = [net for _, _, net in changed]
for name in new_registers:
    cell_type, pins = new.cells[name]
    cone_nets += [n for p, n in pins.items() if p not in netlist_outputs(cell_type)]
synthesized_cone_cells = len(new_cones.cone_cells(cone_nets)) + len(new_registers)
report = {
    "synthesized_cone_cells": synthesized_cone_cells,
    "changed_pins": sorted("%s/%s" % (n, p) for n, p, _ in changed),
    "new_registers": sorted(new_flop_names.values()),
    "cells_added": len(new_cells),
    "cells_added_by_type": count,
    "cells_removed": sorted(dead_cells),
    "clock_leaves": {new_flop_names[n]: clock_choice[n] for n in new_registers},
    "new_clock_buffers": [entry[0] for entry in new_leaves],
    "scan_groups": stitched,
    "nets_reused": len(set(realized.values()) - new_nets),
}
with open(report_file, "w") as handle:
    json.dump(report, handle, indent=1)
print("patch: %d cells added, %d removed, %d registers new, %d changed pins, %d scan groups" % (
    len(new_cells), len(dead_cells), len(new_registers), len(changed), len(stitched)))
print("patch: the patched synthesis holds %d cells in the cones of the changed and new registers" % synthesized_cone_cells)
