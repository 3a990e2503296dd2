# ============================================================================
# scan_tables.py  Scan chain tables from the final databases
# ============================================================================
# Runs under openroad -python, which provides the odb module.
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rst

GENERATOR = "scan_tables.py"
TABLES = ["chain_ends", "scan_chains"]


def options(parser):
    parser.add_argument("--stage", default="7_fix", help="top database under BUILD/coua_sdi (default 7_fix)")


def open_block(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, str(rst.need(path, "final database")))
    block = database.getChip().getBlock()
    if block is None:
        raise rst.Missing(f"{path} holds no block")
    return block


def register(inst):
    name = inst.getName().replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


def last_register(block, pin, path):
    """The register that drives a scan output, through its buffers"""
    bterm = block.findBTerm(pin)
    if bterm is None or bterm.getNet() is None:
        raise rst.Missing(f"{path} has no net on {pin}")
    net = bterm.getNet()
    for _ in range(8):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            raise rst.Missing(f"{pin} of {path} has no driver")
        inst = drivers[0].getInst()
        if inst.getMaster().isBlock():
            raise rst.Missing(f"{pin} of {path} is driven by the partition {inst.getName()}")
        if inst.getMaster().isSequential():
            return register(inst)
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            raise rst.Missing(f"{pin} of {path} is driven through {inst.getMaster().getName()}, not a buffer")
        net = inputs[0].getNet()
    raise rst.Missing(f"{pin} of {path} passes more than eight buffers")


def chain_ends(build, run, stage):
    port_path = Path(build) / "sdi_port" / "6_final.odb"
    top_path = Path(build) / "coua_sdi" / f"{stage}.odb"
    port = open_block(port_path)
    rows = [[f"``scan_out[{index}]``", f"``{last_register(port, f'scan_out[{index}]', port_path)}``"]
            for index in range(4)]
    top = open_block(top_path)
    rows += [[f"``scan_out[{index}]``", f"``{last_register(top, f'scan_out[{index}]', top_path)}``"]
             for index in range(16, 20)]
    return rst.table(f"Chain ends ({run})", ["Pin", "Last register"], rows, GENERATOR,
                     [rst.shown(port_path, build), rst.shown(top_path, build)])


def chain_lengths(log):
    text = rst.need(log, "scan shift simulation log").read_text()
    if not re.search(r"^SCAN PASS", text, re.M):
        raise rst.Missing(f"{log} has no SCAN PASS line")
    lengths = {int(chain): int(flops) for chain, flops in
               re.findall(r"^chain (\d+): scan_in\[\d+\] to scan_out\[\d+\], (\d+) flops", text, re.M)}
    if not lengths:
        raise rst.Missing(f"{log} lists no chain")
    return lengths


def listed(values):
    values = [f"{value:,}" if value >= 10000 else str(value) for value in values]
    return ", ".join(values[:-1]) + f" and {values[-1]}" if len(values) > 1 else values[0]


def scan_chains(build, run, stage):
    folder = Path(build) / "checks2" / "scan_final"
    port = chain_lengths(folder / "port" / "sim.log")
    top = chain_lengths(folder / "top" / "sim.log")
    if sorted(port) != [0, 1, 2, 3] or sorted(top) != list(range(20)):
        raise rst.Missing(f"the logs under {folder} do not list 4 partition and 20 top chains")
    for index in range(16):
        if top[index] != port[index % 4]:
            raise rst.Missing(f"top chain {index} has {top[index]} flops, the partition's chain {index % 4} "
                              f"{port[index % 4]}")
    rows = [
        ["0 to 15", "``scan_in[4p+3:4p]``,\n``scan_out[4p+3:4p]``", "``clk_video``,\nport p",
         listed([port[index] for index in range(4)]), "south, in front of\nport p"],
        ["16 to 18", "``scan_in[18:16]``,\n``scan_out[18:16]``", "``clk_video``,\nhub",
         listed([top[index] for index in range(16, 19)]), "south, in front of\nthe hub"],
        ["19", "``scan_in[19]``,\n``scan_out[19]``", "``clk_ahb``,\nhub", str(top[19]),
         "south, in front of\nthe hub"],
    ]
    return rst.table(f"Scan chains ({run})", ["Chains", "Pins", "Clock", "Flops a\nchain", "Top pins"], rows,
                     GENERATOR, [rst.shown(folder / "port" / "sim.log", build),
                                 rst.shown(folder / "top" / "sim.log", build)], wrap=[None, None, None, 12, None])


def main():
    arguments = rst.arguments("Scan chain tables from the final databases", TABLES, options)
    rst.need(arguments.build, "build folder")
    return {"chain_ends": chain_ends, "scan_chains": scan_chains}[arguments.table](
        arguments.build, arguments.run, arguments.stage)


if __name__ == "__main__":
    rst.run(main)
