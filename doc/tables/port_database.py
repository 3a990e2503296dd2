# ============================================================================
# port_database.py  Datasheet tables from the partition's final database
# ============================================================================
# Runs under openroad -python, which provides the odb module.
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rst

GENERATOR = "port_database.py"
TABLES = ["pin_cells", "pin_lengths"]
WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def diode(iterm):
    return "antenna" in iterm.getInst().getMaster().getName()


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not diode(iterm)]


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def open_block(build):
    import odb
    path = rst.need(Path(build) / "sdi_port" / "6_final.odb", "partition final database")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    if block is None or not block.getBTerms():
        raise rst.Missing(f"{path} holds no block with pins")
    return block, path


def pin_nets(block, group):
    nets = []
    for bterm in block.getBTerms():
        if bus(bterm.getName()) == group:
            if bterm.getNet() is None:
                raise rst.Missing(f"pin {bterm.getName()} has no net")
            nets.append(bterm.getNet())
    if not nets:
        raise rst.Missing(f"no {group} pins in the database")
    return nets


def masters(text_counts):
    """``cell`` (count), most used first, or the cell alone"""
    if len(text_counts) == 1:
        return f"``{next(iter(text_counts))}``"
    return ",\n".join(f"``{cell}`` ({count})" for cell, count in text_counts.most_common())


def word(count):
    return WORDS[count] if count < len(WORDS) else str(count)


# ----------------------------------------------------------------------------
# Cells on the crossing pin nets
# ----------------------------------------------------------------------------
def drives_station(inst):
    """A delay cell that serves as the input buffer, driving its station flop"""
    for output in inst.getITerms():
        if output.isOutputSignal() and output.getNet() is not None:
            if any(load.getInst().getName().startswith("u_xb_station.") for load in loads(output.getNet())):
                return True
    return False


def pin_cells(build, run):
    block, path = open_block(build)
    inputs = {"xb": ["xb_in"], "lk": ["lk_w_up_i", "lk_w_dn_i", "lk_e_up_i", "lk_e_dn_i"],
              "ft": ["ft_w_i", "ft_e_i"]}
    buffers = {key: Counter() for key in inputs}
    delays = {key: Counter() for key in inputs}
    delay_pins = Counter()
    for key, groups in inputs.items():
        for group in groups:
            for net in pin_nets(block, group):
                for iterm in loads(net):
                    cell = iterm.getInst().getMaster().getName()
                    if cell.startswith("sg13g2_dly") and not drives_station(iterm.getInst()):
                        delays[key][cell] += 1
                        delay_pins[group] += 1
                    else:
                        buffers[key][cell] += 1

    outputs = {"xb": ["xb_out"], "lk": ["lk_w_up_o", "lk_w_dn_o", "lk_e_up_o", "lk_e_dn_o"]}
    output_buffers = {key: Counter() for key in outputs}
    for key, groups in outputs.items():
        for group in groups:
            for net in pin_nets(block, group):
                for iterm in drivers(net):
                    output_buffers[key][iterm.getInst().getMaster().getName()] += 1

    stations = Counter(inst.getMaster().getName() for inst in block.getInsts()
                       if inst.getName().startswith("u_xb_station.") and inst.getMaster().isSequential())
    if not stations:
        raise rst.Missing(f"{path} has no u_xb_station registers")
    if sum(delays["ft"].values()) or len(buffers["ft"]) != 1:
        raise rst.Missing(f"the feedthroughs in {path} are not one buffer a bit, so the table does not fit")

    hold_pins = " and ".join(f"{word(count)} on ``{group}``" for group, count in delay_pins.most_common()
                             if group.startswith("lk_"))
    rows = [
        ["``xb_in`` input buffer", sum(buffers["xb"].values()), masters(buffers["xb"]),
         "Column east of the stack, at the pin's height"],
        ["``xb_in`` hold delay", sum(delays["xb"].values()), masters(delays["xb"]) if delays["xb"] else "",
         "In front of the input buffer"],
        ["Expansion station", sum(stations.values()), masters(stations), "Near the east edge"],
        ["``xb_out`` buffer", sum(output_buffers["xb"].values()), masters(output_buffers["xb"]), "East edge"],
        ["Feedthrough buffer", sum(buffers["ft"].values()), masters(buffers["ft"]),
         "Column at the west pin's height, one a bit"],
        ["``lk_*`` input buffer", sum(buffers["lk"].values()), masters(buffers["lk"]), "At the pin"],
        ["``lk_*`` hold delay", sum(delays["lk"].values()), masters(delays["lk"]) if delays["lk"] else "",
         f"At the pin, {hold_pins}" if hold_pins else "At the pin"],
        ["``lk_*`` output buffer", sum(output_buffers["lk"].values()), masters(output_buffers["lk"]),
         "At the pin, behind the gate that drives the unused side low"],
    ]
    rows = [[label, str(count), cells, place] for label, count, cells, place in rows]
    return rst.table(f"Cells on the crossing pin nets ({run}, ``build/sdi_port/6_final.odb``)",
                     ["Cell on the pin net", "Count", "Cell", "Place"], rows, GENERATOR,
                     [rst.shown(path, build)], wrap=[None, None, 25, 46])


# ----------------------------------------------------------------------------
# Routed length of the side pin nets
# ----------------------------------------------------------------------------
def routed_length(net, units):
    wire = net.getWire()
    return wire.getLength() / units if wire else 0.0


def pin_lengths(build, run):
    block, path = open_block(build)
    units = block.getDbUnitsPerMicron()
    rows = []
    for group in ["xb_in", "ft_w_i", "ft_w_o", "ft_e_o", "ft_e_i", "xb_out"]:
        nets = pin_nets(block, group)
        lengths = [routed_length(net, units) for net in nets]
        unrouted = sum(1 for length in lengths if length == 0)
        if unrouted:
            raise rst.Missing(f"{unrouted} {group} pin nets of {path} have no routed wire")
        rows.append([f"``{group}``", str(len(nets)), f"{sum(lengths):,.0f}", f"{max(lengths):,.0f}"])
    return rst.table(f"Routed length of the side pin nets ({run})",
                     ["Pins", "Nets", "Length (um)", "Longest net (um)"], rows, GENERATOR,
                     [rst.shown(path, build)])


def main():
    options = rst.arguments("Datasheet tables from the partition's final database", TABLES)
    rst.need(options.build, "build folder")
    return {"pin_cells": pin_cells, "pin_lengths": pin_lengths}[options.table](options.build, options.run)


if __name__ == "__main__":
    rst.run(main)
