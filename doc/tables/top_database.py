# ============================================================================
# top_database.py  Datasheet tables from the top's final database
# ============================================================================
# Runs under openroad -python, which provides the odb module.
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rst

GENERATOR = "top_database.py"
TABLES = ["placement", "xb_wires", "link_connections", "feedthroughs", "top_diodes", "top_grid"]
PORTS = ["u_port0", "u_port1", "u_port2", "u_port3"]
LONG_NET_UM = 500
WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]


def options(parser):
    parser.add_argument("--stage", default="7_fix", help="database under BUILD/coua_sdi (default 7_fix)")
    parser.add_argument("--before", help="build folder of an earlier run, for a column of its own")
    parser.add_argument("--before-run", default="BEFORE", help="run of that column")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


class Top:
    def __init__(self, build, stage):
        import odb
        self.path = rst.need(Path(build) / "coua_sdi" / f"{stage}.odb", "top database")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(self.path))
        self.block = database.getChip().getBlock()
        if self.block is None:
            raise rst.Missing(f"{self.path} holds no block")
        self.units = self.block.getDbUnitsPerMicron()
        self.ports = {}
        for name in PORTS:
            inst = self.block.findInst(name)
            if inst is None:
                raise rst.Missing(f"{self.path} has no instance {name}")
            self.ports[name] = inst

    def microns(self, value):
        return value / self.units

    def pins(self, instance, group):
        """The partition's pins of one bus, by bit"""
        found = sorted((iterm for iterm in self.ports[instance].getITerms()
                        if bus(iterm.getMTerm().getName()) == group), key=lambda iterm: bit(iterm.getMTerm().getName()))
        if not found:
            raise rst.Missing(f"{instance} has no {group} pins")
        return found

    def length(self, net):
        wire = net.getWire()
        return self.microns(wire.getLength()) if wire else 0.0


def diode(iterm):
    return "antenna" in iterm.getInst().getMaster().getName()


def cell(iterm):
    return iterm.getInst().getMaster().getName()


def sequential(iterm):
    return iterm.getInst().getMaster().isSequential()


def repeater(iterm):
    name = cell(iterm)
    return name.startswith("sg13g2_buf") or name.startswith("sg13g2_inv") or name.startswith("sg13g2_dly")


def partition_pin(iterm):
    return iterm.getInst().getMaster().isBlock()


def driver(net, exclude=None):
    found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal() and iterm != exclude]
    return found[0] if found else None


def loads(net, exclude=None):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not diode(iterm) and iterm != exclude]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            return iterm.getNet()
    return None


def trace_in(top, pin):
    """From a partition input back to what drives it: kind, repeater cells and wire"""
    net = pin.getNet()
    if net is None:
        return "open", [], 0.0
    chain = []
    wire = 0.0
    for _ in range(8):
        wire += top.length(net)
        source = driver(net, pin)
        if source is None:
            return ("pin" if net.getBTerms() else "undriven"), chain, wire
        name = cell(source)
        if "tie" in name:
            return "tie", chain, wire
        if partition_pin(source):
            return "partition", chain, wire
        if sequential(source):
            return "register", chain, wire
        if not repeater(source):
            return "logic " + name, chain, wire
        chain.append(name)
        net = input_net(source.getInst())
        if net is None:
            return "undriven", chain, wire
    return "deep", chain, wire


def trace_out(top, pin):
    """From a partition output forward to its loads: kind, repeater cells and wire"""
    net = pin.getNet()
    if net is None:
        return "open", [], 0.0
    chain = []
    wire = 0.0
    for _ in range(8):
        wire += top.length(net)
        targets = loads(net, pin)
        if not targets:
            return ("pin" if net.getBTerms() else "unloaded"), chain, wire
        if all(partition_pin(iterm) for iterm in targets):
            return "partition", chain, wire
        if all(sequential(iterm) for iterm in targets):
            return "register", chain, wire
        if len(targets) == 1 and repeater(targets[0]):
            chain.append(cell(targets[0]))
            net = output_net(targets[0].getInst())
            if net is None:
                return "unloaded", chain, wire
            continue
        names = sorted({cell(iterm) for iterm in targets if not sequential(iterm)})
        return "logic " + ", ".join(names), chain, wire
    return "deep", chain, wire


def number_list(values):
    values = sorted(values)
    if len(values) == 1:
        return f"bit {values[0]}"
    return "bits " + ", ".join(str(value) for value in values[:-1]) + f" and {values[-1]}"


def counted(cells):
    return ", ".join(f"{count} ``{name}``" for name, count in cells.most_common())


def described(traces, register_text):
    """One phrase for a bus: registers reached by wire or through buffers, inverted, tied or open bits"""
    kinds = Counter(kind for kind, _, _ in traces.values())
    if kinds == Counter({"tie": len(traces)}):
        return "tie"
    if kinds == Counter({"open": len(traces)}):
        return "open"
    if kinds == Counter({"partition": len(traces)}) and not any(chain for _, chain, _ in traces.values()):
        return "none"
    parts = []
    buffered = Counter()
    buffered_bits = 0
    inverted = []
    tied = []
    other = defaultdict(list)
    direct = 0
    for index, (kind, chain, _) in sorted(traces.items()):
        if kind == "tie":
            tied.append(index)
        elif kind in ("register", "partition") and not chain:
            direct += 1
        elif kind == "register" and all(name.startswith("sg13g2_inv") for name in chain) and len(chain) == 1:
            inverted.append(index)
        elif kind in ("register", "partition") and not any(name.startswith("sg13g2_inv") for name in chain):
            buffered_bits += 1
            buffered[tuple(chain)] += 1
        else:
            other[kind + (" through " + " and ".join(chain) if chain else "")].append(index)
    if direct and not buffered_bits:
        parts.append(f"by wire {register_text}")
    elif buffered_bits:
        parts.append(register_text)
        for depth in sorted({len(chain) for chain in buffered}):
            chains = Counter({chain: count for chain, count in buffered.items() if len(chain) == depth})
            text = ", ".join(f"{count} " + " then ".join(f"``{name}``" for name in chain)
                             for chain, count in chains.most_common())
            through = "a buffer" if depth == 1 else f"{WORDS[depth]} buffers in series"
            parts.append(f"{sum(chains.values())} through {through} ({text})")
    if inverted:
        parts.append(f"{number_list(inverted)} through an inverter")
    if tied:
        parts.append(f"{number_list(tied)} tied")
    for kind, indexes in other.items():
        parts.append(f"{number_list(indexes)} {kind}")
    return ", ".join(parts)


def length_cells(traces):
    wires = [wire for kind, _, wire in traces.values() if kind != "open"]
    if not wires:
        return ["", "", ""]
    return [f"{sum(wires):,.0f}", f"{max(wires):,.0f}", str(sum(1 for wire in wires if wire > LONG_NET_UM))]


# ----------------------------------------------------------------------------
# Placement in the top
# ----------------------------------------------------------------------------
def placement(top, run):
    rows = []

    def row(name, master, orient, x, y, west, east):
        rows.append([name, master, orient, f"{x:.2f}, {y:.2f}" if x is not None else "",
                     f"{west:.2f} to {east:.2f}"])

    for name in PORTS:
        inst = top.ports[name]
        box = inst.getBBox()
        x, y = (top.microns(value) for value in inst.getLocation())
        row(f"``{name}``", f"``{inst.getMaster().getName()}``", inst.getOrient(), x, y,
            top.microns(box.xMin()), top.microns(box.xMax()))
        if name == "u_port1":
            west = top.microns(box.xMax())
            east = top.microns(top.ports["u_port2"].getBBox().xMin())
            row("hub region", "", "", west, y, west, east)
    macros = sorted((inst for inst in top.block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")),
                    key=lambda inst: inst.getName())
    if not macros:
        raise rst.Missing(f"{top.path} has no library SRAM")
    for inst in macros:
        kind = re.match(r"RM_IHPSG13_(\w+?)_(\d+x\d+)_", inst.getMaster().getName())
        box = inst.getBBox()
        x, y = (top.microns(value) for value in inst.getLocation())
        row(f"``{inst.getName()}``", f"{kind.group(1)} {kind.group(2)}" if kind else inst.getMaster().getName(),
            inst.getOrient(), x, y, top.microns(box.xMin()), top.microns(box.xMax()))
    return rst.table(f"Placement in the top ({run})",
                     ["Instance", "Cell", "Orientation", "Origin (um)", "Extent in x (um)"],
                     rows, GENERATOR, [rst.shown(top.path, top.build)])


# ----------------------------------------------------------------------------
# Top wires of the expansion bus
# ----------------------------------------------------------------------------
def xb_wires(top, run):
    stretches = [
        ("West port buffers to ``u_port0``", "u_port0", "xb_in", "repeater"),
        ("Channel, ``u_port0`` to ``u_port1``", "u_port1", "xb_in", "partition"),
        ("``u_port1`` to the hub repeaters", "u_port1", "xb_out", "repeater"),
        ("Hub repeaters to ``u_port2``", "u_port2", "xb_in", "repeater"),
        ("Channel, ``u_port2`` to ``u_port3``", "u_port3", "xb_in", "partition"),
        ("``u_port3`` to the east port buffer", "u_port3", "xb_out", "repeater"),
    ]
    rows = []
    for label, instance, group, other_end in stretches:
        lengths = []
        for pin in top.pins(instance, group):
            net = pin.getNet()
            if net is None:
                raise rst.Missing(f"{instance}/{pin.getMTerm().getName()} has no net")
            ends = [driver(net, pin)] if group == "xb_in" else loads(net, pin)
            # Count a channel budget buffer's nets as one wire
            if other_end == "partition" and ends and ends[0] is not None and repeater(ends[0]):
                total = top.length(net)
                source = ends[0]
                for _ in range(4):
                    if source is None or not repeater(source):
                        break
                    upstream = input_net(source.getInst())
                    total += top.length(upstream)
                    source = driver(upstream, None)
                if source is None or not partition_pin(source):
                    raise rst.Missing(f"{net.getName()} does not run from {instance}/{pin.getMTerm().getName()} "
                                      f"to a partition through buffers, so the stretch of the table does not fit")
                lengths.append(total)
                continue
            if not ends or ends[0] is None or not all(
                    partition_pin(end) if other_end == "partition" else repeater(end) for end in ends):
                raise rst.Missing(f"{net.getName()} does not run from {instance}/{pin.getMTerm().getName()} "
                                  f"to a {other_end}, so the stretch of the table does not fit")
            lengths.append(top.length(net))
        rows.append([label, str(len(lengths)), f"{sum(lengths):,.0f}", f"{max(lengths):,.0f}"])
    return rst.table(f"Top wires of the expansion bus ({run}, ``build/coua_sdi/{top.path.name}``)",
                     ["Stretch", "Nets", "Length (um)", "Longest net (um)"], rows, GENERATOR,
                     [rst.shown(top.path, top.build)])


# ----------------------------------------------------------------------------
# Hub link connections
# ----------------------------------------------------------------------------
def link_traces(top, instance, groups, direction):
    traces = {}
    offset = 0
    for group in groups:
        pins = top.pins(instance, group)
        for pin in pins:
            trace = trace_in(top, pin) if direction == "in" else trace_out(top, pin)
            traces[offset + bit(pin.getMTerm().getName())] = trace
        offset += len(pins)
    return traces


def link_connections(top, run):
    rows = []
    registers_in = "from the hub's link registers"
    registers_out = "into the hub's link registers"

    def add(label, bits, traces, text):
        rows.append([label, bits, described(traces, text)] + length_cells(traces))

    add("``u_port0`` west inputs", "162", link_traces(top, "u_port0", ["lk_w_up_i", "lk_w_dn_i"], "in"), registers_in)
    add("``u_port0`` west outputs", "162", link_traces(top, "u_port0", ["lk_w_up_o", "lk_w_dn_o"], "out"),
        registers_out)

    eastward = {}
    westward = {}
    for west, east in (("u_port0", "u_port1"), ("u_port2", "u_port3")):
        for group in ("lk_w_up_i", "lk_w_dn_i"):
            for pin in top.pins(east, group):
                eastward[(east, group, bit(pin.getMTerm().getName()))] = trace_in(top, pin)
        for group in ("lk_e_up_i", "lk_e_dn_i"):
            for pin in top.pins(west, group):
                westward[(west, group, bit(pin.getMTerm().getName()))] = trace_in(top, pin)
    # Budget buffers at a partition's link outputs can stand in a channel.
    add("Channels, eastward", "2x162", eastward, "from the facing partition")
    add("Channels, westward", "2x162", westward, "from the facing partition")

    for instance, side in (("u_port1", "e"), ("u_port2", "w")):
        for group, direction in ((f"lk_{side}_dn_i", "in"), (f"lk_{side}_up_o", "out"),
                                 (f"lk_{side}_up_i", "in"), (f"lk_{side}_dn_o", "out")):
            traces = link_traces(top, instance, [group], direction)
            add(f"``{instance}/{group}``", str(len(traces)), traces,
                registers_in if direction == "in" else registers_out)

    add("``u_port3`` east inputs", "162", link_traces(top, "u_port3", ["lk_e_up_i", "lk_e_dn_i"], "in"), registers_in)
    add("``u_port3`` east outputs", "162", link_traces(top, "u_port3", ["lk_e_up_o", "lk_e_dn_o"], "out"),
        registers_out)
    return rst.table(f"Hub link connections ({run}, ``build/coua_sdi/{top.path.name}``)",
                     ["Nets", "Bits", "Cells", "Length (um)", "Longest\n(um)", "Over\n500 um"],
                     rows, GENERATOR, [rst.shown(top.path, top.build)], wrap=[None, None, 34, None, None, None])


# ----------------------------------------------------------------------------
# Feedthrough connections
# ----------------------------------------------------------------------------
AHB_W2E = [(0, 31, "ahb_hwdata"), (32, 47, "ahb_haddr"), (48, 49, "ahb_htrans"), (50, 52, "ahb_hsize"),
           (53, 55, "ahb_hburst"), (56, 59, "ahb_hprot"), (60, 60, "ahb_hsel"), (61, 61, "ahb_hwrite"),
           (62, 62, "ahb_hmastlock"), (63, 63, "ahb_hready"), (64, 64, "house_line"), (65, 65, "house_frame")]


def signal_names(bits):
    """Feedthrough bits of ports 0 and 1 by the AHB-Lite and strobe signals that they carry"""
    names = []
    for low, high, name in AHB_W2E:
        taken = [value - low for value in sorted(bits) if low <= value <= high]
        if not taken:
            continue
        if len(taken) == high - low + 1:
            names.append(f"``{name}``")
        elif taken == list(range(taken[0], taken[-1] + 1)) and len(taken) > 1:
            names.append(f"``{name}[{taken[-1]}:{taken[0]}]``")
        else:
            names += [f"``{name}[{value}]``" for value in taken]
    return ", ".join(names[:-1]) + f" and {names[-1]}" if len(names) > 1 else names[0]


def each(cells):
    """A ``cell`` each, or the count of each cell"""
    if len(cells) == 1:
        return f"a ``{next(iter(cells))}`` each"
    return f"a buffer each ({counted(cells)})"


def ft_chain(top, instance, group, direction):
    traces = {bit(pin.getMTerm().getName()): (trace_in(top, pin) if direction == "in" else trace_out(top, pin))
              for pin in top.pins(instance, group)}
    return traces


def wire_of(traces):
    return f"{sum(wire for _, _, wire in traces.values()):,.0f} um"


def chain_cells(traces):
    return Counter(chain[0] for _, chain, _ in traces.values() if chain)


def feedthroughs(top, run):
    # u_port0 and its channel
    west_in = ft_chain(top, "u_port0", "ft_w_i", "in")
    channel_east = ft_chain(top, "u_port1", "ft_w_i", "in")
    west_out = ft_chain(top, "u_port0", "ft_w_o", "out")
    channel_west = ft_chain(top, "u_port0", "ft_e_i", "in")
    port0_w2e = (f"From the ``ahb_*`` and ``house_*`` west pins through {each(chain_cells(west_in))} in the west "
                 f"margin ({wire_of(west_in)}), then by wire to ``u_port1`` ({wire_of(channel_east)})")
    port0_e2w = (f"From ``u_port1`` by wire ({wire_of(channel_west)} for the {len(channel_west)} bits), then "
                 f"through {each(chain_cells(west_out))} to ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` "
                 f"({wire_of(west_out)})")

    # u_port1 and the hub
    hub_in = ft_chain(top, "u_port1", "ft_e_o", "out")
    unloaded = [index for index, (kind, _, _) in hub_in.items() if kind == "unloaded"]
    loaded = {index: trace for index, trace in hub_in.items() if trace[0] != "unloaded"}
    inverted = [index for index, (_, chain, _) in loaded.items() if chain and chain[0].startswith("sg13g2_inv")]
    repeaters = Counter(chain[0] for _, chain, _ in loaded.values() if chain and not chain[0].startswith("sg13g2_inv"))
    port1_w2e = (f"Into the hub's AHB slave and strobe capture "
                 f"{'with no repeater' if not repeaters else 'through ' + counted(repeaters)}"
                 f"{', ' + signal_names(inverted) + ' through an inverter' if inverted else ''} ({wire_of(loaded)})")
    if unloaded:
        port1_w2e += f". The {len(unloaded)} bits of {signal_names(unloaded)} have no load"
    hub_out = ft_chain(top, "u_port1", "ft_e_i", "in")
    parts = []
    buffered = Counter(chain[0] for kind, chain, _ in hub_out.values()
                       if chain and not chain[0].startswith("sg13g2_inv"))
    if buffered:
        single = f"a ``{next(iter(buffered))}``" if len(buffered) == 1 else f"a buffer ({counted(buffered)})"
        parts.append(f"{sum(buffered.values())} bits through {single}")
    direct = [index for index, (kind, chain, _) in hub_out.items() if kind == "register" and not chain]
    if direct:
        parts.append(f"{len(direct)} from the hub's registers by wire")
    inverted = [index for index, (kind, chain, _) in hub_out.items() if chain and chain[0].startswith("sg13g2_inv")]
    if inverted:
        parts.append(f"{number_list(inverted)} through an inverter")
    for index, (kind, chain, _) in sorted(hub_out.items()):
        if kind.startswith("logic"):
            parts.append(f"bit {index} from a ``{kind.split()[1]}``")
    port1_e2w = f"From the hub ({wire_of(hub_out)}), " + ", ".join(parts)

    # u_port2 audio stream
    audio = ft_chain(top, "u_port2", "ft_w_i", "in")
    channel_audio = ft_chain(top, "u_port3", "ft_w_i", "in")
    audio_cells = chain_cells(audio)
    port2_w2e = (f"From the hub's audio stream registers, each bit through a buffer ({counted(audio_cells)}, "
                 f"{wire_of(audio)}), then by wire to ``u_port3`` ({wire_of(channel_audio)})")
    ready = ft_chain(top, "u_port2", "ft_w_o", "out")
    used = {index: trace for index, trace in ready.items() if trace[0] != "unloaded"}
    if list(used) == [32]:
        port2_e2w = f"Bit 32 (``aud_ready``) into the hub ({wire_of(used)}), the other bits unused"
    else:
        port2_e2w = f"{number_list(list(used))} into the hub ({wire_of(used)}), the other bits unused"

    # u_port3 and the audio pins
    east_out = ft_chain(top, "u_port3", "ft_e_o", "out")
    port3_w2e = (f"Through {each(chain_cells(east_out))} in the east margin to ``aud_data``, ``aud_valid`` and "
                 f"``aud_last`` ({wire_of(east_out)})")
    east_in = ft_chain(top, "u_port3", "ft_e_i", "in")
    tied = [index for index, (kind, _, _) in east_in.items() if kind == "tie"]
    pin_bits = {index: trace for index, trace in east_in.items() if trace[0] == "pin"}
    if not pin_bits:
        raise rst.Missing("no u_port3/ft_e_i bit comes from a top pin, so the table does not fit")
    pin_text = ", ".join(f"bit {index} from the ``aud_ready`` pin through "
                         + (" and ".join(f"a ``{name}``" for name in trace[1]) if trace[1] else "no buffer")
                         for index, trace in sorted(pin_bits.items()))
    port3_e2w = pin_text[0].upper() + pin_text[1:] + (f", the other {len(tied)} bits tied low" if tied else "")

    # Ends at a pin or partition
    for traces, name in ((west_in, "u_port0/ft_w_i"), (channel_east, "u_port1/ft_w_i"),
                         (channel_audio, "u_port3/ft_w_i"), (east_out, "u_port3/ft_e_o")):
        kinds = {kind for kind, _, _ in traces.values()}
        if not kinds <= {"pin", "partition"}:
            raise rst.Missing(f"{name} does not run straight to a pin or a partition ({', '.join(sorted(kinds))}), "
                              "so the table does not fit")
    rows = [["``u_port0``", port0_w2e, port0_e2w], ["``u_port1``", port1_w2e, port1_e2w],
            ["``u_port2``", port2_w2e, port2_e2w], ["``u_port3``", port3_w2e, port3_e2w]]
    return rst.table(f"Feedthrough connections ({run}, ``build/coua_sdi/{top.path.name}``)",
                     ["Partition", "West to east, 66 bits", "East to west, 34 bits"], rows, GENERATOR,
                     [rst.shown(top.path, top.build)], wrap=[None, 45, 44])


# ----------------------------------------------------------------------------
# Antenna diodes in the top
# ----------------------------------------------------------------------------
def diode_counts(top):
    counts = Counter()
    for inst in top.block.getInsts():
        if "antenna" not in inst.getMaster().getName():
            continue
        if inst.getName().startswith("partition_diode_"):
            counts["rule"] += 1
        elif inst.getName().startswith("ANTENNA"):
            counts["repair"] += 1
        else:
            counts["other"] += 1
    if not counts:
        raise rst.Missing(f"{top.path} has no antenna diode")
    return counts


def top_diodes(tops, runs):
    columns = [diode_counts(top) for top in tops]
    rows = [["Placed by rule at the partitions (``partition_diode_*``)"] + [f"{c['rule']:,}" for c in columns],
            ["Added by antenna repair (``ANTENNA_*``)"] + [f"{c['repair']:,}" for c in columns]]
    if any(c["other"] for c in columns):
        rows.append(["Other diodes"] + [f"{c['other']:,}" for c in columns])
    rows.append(["All"] + [f"{sum(c.values()):,}" for c in columns])
    sources = [str(top.path) for top in tops[:-1]] + [rst.shown(tops[-1].path, tops[-1].build)]
    return rst.table(f"Antenna diodes in the top (``{tops[-1].path.name}``)", ["Diodes"] + runs, rows, GENERATOR,
                     sources)


# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
def supply_shapes(top):
    shapes = []
    for net in top.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                shapes.append((net.getName(), box.getTechLayer().getName(), box))
    if not shapes:
        raise rst.Missing(f"{top.path} has no supply shapes")
    return shapes


def pitch(values):
    """Most common step between sorted centres"""
    values = sorted(values)
    steps = Counter(round(b - a, 2) for a, b in zip(values, values[1:]))
    return steps.most_common(1)[0][0] if steps else 0.0


def top_grid(top, run):
    m = top.microns
    shapes = supply_shapes(top)
    port_boxes = [top.ports[name].getBBox() for name in PORTS]
    port_south = m(port_boxes[0].yMin())
    port_north = m(port_boxes[0].yMax())
    hub_west = m(port_boxes[1].xMax())
    hub_east = m(port_boxes[2].xMin())

    horizontal = [(net, box) for net, layer, box in shapes if layer == "TopMetal2" and box.getDX() > box.getDY()]
    widths = Counter(m(box.getDY()) for _, box in horizontal)
    main_width = widths.most_common(1)[0][0]
    main = [(net, box) for net, box in horizontal if m(box.getDY()) == main_width]
    north = [(net, box) for net, box in main if m(box.yMin()) > port_north]
    straps = [(net, box) for net, box in main if m(box.yMin()) <= port_north]
    vdd_centres = [m(box.yMin() + box.yMax()) / 2 for net, box in straps if net == "VDD"]
    north_vdd = [m(box.yMin() + box.yMax()) / 2 for net, box in north if net == "VDD"]
    narrow = [(net, box) for net, box in horizontal if m(box.getDY()) != main_width]
    if not straps or not north_vdd:
        raise rst.Missing(f"{top.path} has no TopMetal2 straps over the partitions and north of them")

    vertical = [(net, box) for net, layer, box in shapes if layer == "TopMetal1" and box.getDY() > box.getDX()]
    tm1_width = Counter(m(box.getDX()) for _, box in vertical).most_common(1)[0][0] if vertical else 0.0
    hub = [(net, box) for net, box in vertical if hub_west <= m(box.xMin()) and m(box.xMax()) <= hub_east]
    over = [(net, box) for net, box in vertical
            if any(port.xMin() <= box.xMin() and box.xMax() <= port.xMax() for port in port_boxes)]
    between = [(net, box) for net, box in vertical if (net, box) not in hub and (net, box) not in over]
    hub_x = sorted({m(box.xMin() + box.xMax()) / 2 for net, box in hub if net == "VDD"})
    between_x = sorted({round(m(box.xMin() + box.xMax()) / 2, 1) for _, box in between})
    if not hub_x:
        raise rst.Missing(f"{top.path} has no TopMetal1 straps in the hub region")

    macros = [inst for inst in top.block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    sram_stripes = []
    for net, layer, box in shapes:
        if layer != "Metal5" or box.getDX() <= box.getDY():
            continue
        if any(inst.getBBox().yMin() <= box.yMin() and box.yMax() <= inst.getBBox().yMax()
               and m(box.getDY()) > 1.0 for inst in macros):
            sram_stripes.append((net, box))
    stripe_width = Counter(m(box.getDY()) for _, box in sram_stripes).most_common(1)[0][0] if sram_stripes else 0.0
    stripe_pitch = pitch({m(box.yMin() + box.yMax()) / 2 for _, box in sram_stripes})
    per_bank = len(sram_stripes) // len(macros) if macros else 0

    south_line = ""
    if narrow:
        narrow_width = m(narrow[0][1].getDY())
        narrow_y = m(narrow[0][1].yMin() + narrow[0][1].yMax()) / 2
        nets = sorted({net for net, _ in narrow})
        pieces = len(narrow)
        south_line = (f"a {narrow_width:.1f} um {' and '.join(nets)} line at y {narrow_y:g} um, in "
                      f"{['one piece', 'two pieces', 'three pieces'][pieces - 1] if pieces <= 3 else f'{pieces} pieces'}")

    over_x = {round(m(box.xMin() + box.xMax()) / 2, 1) for _, box in over}
    regions = Counter()
    for x in between_x:
        regions[sum(1 for port in port_boxes if m(port.xMax()) < x)] += 1
    if len(regions) == 4 and set(regions.values()) == {2}:
        between_text = f"one {tm1_width:.1f} um pair in each margin and in each channel between partitions"
    else:
        between_text = (f"{len(between_x) // 2} {tm1_width:.1f} um pairs in the margins and in the channels "
                        "between partitions")
    rows = [
        ["Main straps", "TopMetal2",
         f"{main_width:.1f} um lines running east and west, a VDD and VSS pair every {pitch(vdd_centres):g} um from "
         "the south channel to the partitions' north edge"],
        ["North pair", "TopMetal2",
         f"{main_width:.1f} um, with VDD centred {north_vdd[0] - port_north:g} um above the partitions"],
    ]
    if south_line:
        rows.append(["South edge", "TopMetal2", south_line])
    rows += [
        ["Hub region", "TopMetal1", f"{tm1_width:.1f} um pairs on a {pitch(hub_x):g} um pitch, {len(hub_x)} pairs"],
        ["Over the partitions", "TopMetal1",
         f"{tm1_width:.1f} um stubs in the south and north channels on every other pair of the partition's "
         f"straps, {len(over_x)} in all"],
        ["Margins and channels", "TopMetal1", f"{between_text}, for the rows of port buffers and diodes"],
        ["Library SRAMs", "Metal5",
         f"{stripe_width:.1f} um stripes over each bank, VDD and VSS in turn every {stripe_pitch:g} um, "
         f"{per_bank} a bank"],
    ]
    return rst.table(f"Top grid (``build/coua_sdi/{top.path.name}``, {run})", ["Part", "Layer", "Shape"], rows,
                     GENERATOR, [rst.shown(top.path, top.build)], wrap=[None, None, 61])


def main():
    arguments = rst.arguments("Datasheet tables from the top's final database", TABLES, options)
    rst.need(arguments.build, "build folder")
    top = Top(arguments.build, arguments.stage)
    top.build = arguments.build
    if arguments.table == "top_diodes":
        tops = [top]
        runs = [re.sub(r"^runs? ", "", arguments.run)]
        if arguments.before:
            before = Top(arguments.before, arguments.stage)
            before.build = arguments.before
            tops.insert(0, before)
            runs.insert(0, re.sub(r"^runs? ", "", arguments.before_run))
        return top_diodes(tops, runs)
    return {"placement": placement, "xb_wires": xb_wires, "link_connections": link_connections,
            "feedthroughs": feedthroughs, "top_grid": top_grid}[arguments.table](top, arguments.run)


if __name__ == "__main__":
    rst.run(main)
