#!/usr/bin/env python3
# ============================================================================
# handoff_antenna.py  Antenna areas on the pins of an abstract
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"HANDOFF ANTENNA FAIL {message}")
    sys.exit(1)


# ---- Antenna areas of the library pins -------------------------------------
def read_areas(paths):
    """{(macro, pin): {"gate": um2, "diff": um2}} from LEF text"""
    areas = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                areas[(macro, pin)][kind] += float(words[1])
    if not areas:
        fail("no pins in " + " ".join(paths))
    return areas


# ---- Routed metal of a net inside the block --------------------------------
def wire_areas(net):
    """{layer: um2} of the net's routed segments, vias left out"""
    import odb

    areas = defaultdict(float)
    wire = net.getWire()
    if wire is None:
        return {}
    scale = net.getBlock().getDbUnitsPerMicron() ** 2
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            areas[shape.layer.getName()] += shape.shape.getBox().area() / scale
    return dict(areas)


# ---- Areas that each block pin reaches on its own net ----------------------
def pin_areas(odb_path, areas):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None:
        fail(f"{odb_path} holds no design")
    block = chip.getBlock()
    found = {}
    metal = {}
    missing = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                continue
            key = (master.getName(), iterm.getMTerm().getName())
            if key not in areas:
                missing.add(key[0])
                continue
            gate += areas[key]["gate"]
            diff += areas[key]["diff"]
        if bterm.getIoType() == "OUTPUT" and diff == 0:
            fail(f"output {bterm.getName()} has no driver on its net")
        found[bterm.getName()] = (gate, diff)
        metal[bterm.getName()] = wire_areas(net)
    if missing:
        fail("no antenna figures for " + ", ".join(sorted(missing)))
    return block.getName(), found, metal


# ---- Abstract with the areas added -----------------------------------------
def annotate(lef_path, cell, found, metal, out_path):
    lines = open(lef_path).read().split("\n")
    text = []
    macro = None
    written = set()
    pending = None
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if words[:1] == ["PIN"] and macro == cell and words[1] in found:
            pending = words[1]
        elif words[:1] == ["PORT"] and pending is not None:
            # The areas go in front of the pin's first port, as in the kit's LEF.
            gate, diff = found[pending]
            for layer, area in sorted(metal[pending].items()):
                text.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
            if diff > 0:
                text.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
            if gate > 0:
                text.append("    ANTENNAMODEL OXIDE1 ;")
                text.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
            written.add(pending)
            pending = None
        text.append(line)
    absent = set(found) - written
    if absent:
        fail(f"{len(absent)} pins of the database are not in {lef_path}, first {sorted(absent)[0]}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(text))


# ---- Read back -------------------------------------------------------------
def verify(tech_path, out_path, cell, found, metal):
    """The written abstract must read and give back every pin's areas"""
    import odb

    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_path)
    if odb.read_lef(db, out_path) is None:
        fail(f"{out_path} does not read")
    master = db.findMaster(cell)
    if master is None:
        fail(f"{out_path} holds no {cell}")

    # OpenDB keeps the partial metal areas without a reader for them, so
    # they are taken back from the text.
    written_metal = defaultdict(float)
    pin = None
    for line in open(out_path):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["ANTENNAPARTIALMETALAREA"]:
            written_metal[pin] += float(words[1])
    for pin, (gate, diff) in found.items():
        mterm = master.findMTerm(pin)
        if mterm is None:
            fail(f"{out_path} lost pin {pin}")
        read_diff = sum(area for area, layer in mterm.getDiffArea())
        read_gate = 0.0
        if mterm.hasDefaultAntennaModel():
            read_gate = sum(area for area, layer in mterm.getDefaultAntennaModel().getGateArea())
        if abs(read_gate - gate) > 1e-3 or abs(read_diff - diff) > 1e-3:
            fail(f"{pin} reads back gate {read_gate} and diffusion {read_diff} in place of {gate} and {diff}")
        if abs(written_metal[pin] - sum(metal[pin].values())) > 1e-2:
            fail(f"{pin} reads back {written_metal[pin]} um2 of metal in place of {sum(metal[pin].values())}")


def main():
    parser = argparse.ArgumentParser(description="Add antenna areas to an abstract's pins")
    parser.add_argument("--odb", required=True, help="final database of the level")
    parser.add_argument("--lef", required=True, help="abstract written from it")
    parser.add_argument("--library", nargs="+", required=True, help="LEF files of the masters inside")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF, for the read back")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    areas = read_areas(arguments.library)
    cell, found, metal = pin_areas(arguments.odb, areas)
    annotate(arguments.lef, cell, found, metal, arguments.out)
    verify(arguments.tech, arguments.out, cell, found, metal)
    gates = sum(1 for gate, diff in found.values() if gate > 0)
    diffs = sum(1 for gate, diff in found.values() if diff > 0)
    wired = sum(1 for areas in metal.values() if areas)
    bare = sorted(pin for pin, (gate, diff) in found.items() if gate == 0 and diff == 0)
    print(f"HANDOFF ANTENNA PASS {arguments.out}: {len(found)} pins, {gates} with gate area, "
          f"{diffs} with diffusion area, {wired} with metal area, {len(bare)} with neither")
    for pin in bare:
        print(f"  no gate or diffusion: {pin}")


if __name__ == "__main__":
    main()
