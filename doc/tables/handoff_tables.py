#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py  Datasheet tables from the hand-off package
# ============================================================================
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rst

GENERATOR = "handoff_tables.py"
TABLES = ["antenna_areas", "check_slack", "reference_pins"]
LEVELS = ["sdi_port", "coua_sdi"]


def options(parser):
    parser.add_argument("--platform-verdicts", help="verdicts of the check run on the flow platform's cell library")


# ----------------------------------------------------------------------------
# Antenna areas on the package's abstracts
# ----------------------------------------------------------------------------
def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def antenna_areas(build, run):
    rows = []
    sources = []
    for level in LEVELS:
        lef = rst.need(Path(build) / "handoff" / level / f"{level}.lef", "package abstract")
        sources.append(rst.shown(lef, build))
        gates = []
        diffusions = []
        inputs_with_diode = 0
        outputs = 0
        for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef.read_text(), re.M | re.S):
            body = match.group(2)
            if re.search(r"USE\s+(POWER|GROUND)", body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([0-9.]+)", body)]
            diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([0-9.]+)", body)]
            gates += gate
            diffusions += diffusion
            if direction and direction.group(1) == "INPUT" and gate and diffusion:
                inputs_with_diode += 1
            if direction and direction.group(1) == "OUTPUT" and diffusion:
                outputs += 1
        if not gates or not diffusions:
            raise rst.Missing(f"{lef} carries no antenna areas")
        inputs = f"{len(gates)}" + (f", of which {inputs_with_diode} also with a diode" if inputs_with_diode else "")
        rows.append([level, inputs, str(outputs), f"gate {span(gates)},\ndiffusion {span(diffusions)}"])
    return rst.table(f"Antenna areas on the package's abstracts ({run})",
                     ["Level", "Inputs with gate area", "Outputs with diffusion area", "Range (um2)"],
                     rows, GENERATOR, sources)


# ----------------------------------------------------------------------------
# Check against sign-off
# ----------------------------------------------------------------------------
def verdicts(path):
    found = {}
    for level, mode, corner, setup, hold in re.findall(
            r"^HANDOFF CHECK \w+ (\w+)\s+(\w+)\s+(\w+) setup ([-+0-9.]+) ns\s+hold ([-+0-9.]+) ns",
            path.read_text(), re.M):
        found[(level, mode, corner, "setup")] = float(setup)
        found[(level, mode, corner, "hold")] = float(hold)
    if not found:
        raise rst.Missing(f"{path} has no check verdicts")
    return found


def signoff_worst(build, level, mode, corner, kind):
    folder = Path(build) / "signoff" / level / "timing" / mode
    found = sorted(rst.need(folder, "sign-off timing").glob(f"{corner}_*"))
    if not found:
        raise rst.Missing(f"{folder}/{corner}_* does not exist")
    table = rst.need(found[0] / "sta.tsv")
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["worst", "max" if kind == "setup" else "min"]:
            return float(fields[2])
    raise rst.Missing(f"{table} has no worst {kind} slack")


def check_slack(build, run, platform):
    kit = verdicts(rst.need(Path(build) / "handoff" / "check" / "verdicts.txt", "hand-off check verdicts"))
    other = verdicts(rst.need(platform, "platform library verdicts")) if platform else {}

    def shown(table, key):
        if key not in table:
            return ""
        return f"{table[key]:+.3f}" + (" (FAIL)" if table[key] < 0 else "")

    rows = []
    figures = [("func", "setup", "slow"), ("func", "hold", "fast"), ("shift", "setup", "slow"), ("shift", "hold", "fast")]
    for level in LEVELS + ["flat"]:
        for mode, kind, corner in figures:
            if level == "flat" and (mode, kind) == ("shift", "setup"):
                continue
            key = (level, mode, corner, kind)
            if key not in kit:
                raise rst.Missing(f"the check verdicts have no {level} {mode} {corner} {kind}")
            signed = "" if level == "flat" else f"{signoff_worst(build, level, mode, corner, kind):+.3f}"
            rows.append([level, mode, f"{kind}, {corner}", signed, shown(kit, key), shown(other, key)])
    sources = [rst.shown(Path(build) / "handoff" / "check" / "verdicts.txt", build), "build/signoff/<level>/timing"]
    if platform:
        sources.append(rst.shown(platform, build))
    return rst.table(f"Check against sign-off, worst slack, {run} (ns)",
                     ["Level", "Mode", "Figure", "Sign-off", "Check, kit\nlibrary", "Check, platform's\nlibrary"],
                     rows, GENERATOR, sources)


# ----------------------------------------------------------------------------
# Reference pins of the standalone constraints
# ----------------------------------------------------------------------------
def reference_pins(build, run):
    rows = []
    sources = []
    for level in LEVELS:
        sdc = rst.need(Path(build) / "handoff" / level / f"{level}.func.sdc", "standalone constraints")
        sources.append(rst.shown(sdc, build))
        pins = {}
        for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]",
                                     sdc.read_text()):
            pins.setdefault(clock, set()).add(pin)
        if not pins:
            raise rst.Missing(f"{sdc} has no reference pin")
        for clock in sorted(pins, key=lambda name: name != "clk_video"):
            if len(pins[clock]) != 1:
                raise rst.Missing(f"{sdc} has {len(pins[clock])} reference pins for {clock}")
            rows.append([level, f"``{clock}``", f"``{next(iter(pins[clock]))}``"])
    return rst.table(f"Reference pins of the standalone constraints ({run})", ["Level", "Clock", "Reference pin"],
                     rows, GENERATOR, sources)


def main():
    arguments = rst.arguments("Datasheet tables from the hand-off package", TABLES, options)
    rst.need(arguments.build, "build folder")
    if arguments.table == "antenna_areas":
        return antenna_areas(arguments.build, arguments.run)
    if arguments.table == "reference_pins":
        return reference_pins(arguments.build, arguments.run)
    return check_slack(arguments.build, arguments.run, arguments.platform_verdicts)


if __name__ == "__main__":
    rst.run(main)
