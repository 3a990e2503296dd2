#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Pin order tables of the partition and the top
# ============================================================================

import argparse
import difflib
import os
import re
import sys
from collections import defaultdict

# ---- Bus groups, in the order of the tables --------------------------------
# Each group is a title and the patterns of the pins that it holds. A pin that
# no group takes stops the script, so a new port can't drop out of the tables.
PORT_GROUPS = [
    ("Test pins, strap and clock", [r"port_id", r"test_mode", r"scan_en", r"scan_in", r"scan_out", r"clk_video"]),
    ("I/O ring", [r"io_rx_data", r"io_tx_data"]),
    ("Crosspoint", [r"xp_rx_data", r"xp_tx_data"]),
    ("Expansion bus", [r"xb_in", r"xb_out"]),
    ("Feedthrough west to east", [r"ft_w_i", r"ft_e_o"]),
    ("Feedthrough east to west", [r"ft_e_i", r"ft_w_o"]),
    ("Hub link, up bundles", [r"lk_w_up_i", r"lk_w_up_o", r"lk_e_up_o", r"lk_e_up_i"]),
    ("Hub link, down bundles", [r"lk_w_dn_i", r"lk_w_dn_o", r"lk_e_dn_o", r"lk_e_dn_i"]),
]

TOP_GROUPS = [
    ("Clocks, resets and test pins", [r"clk_video", r"clk_ahb", r"rst_video_n", r"ahb_hresetn",
                                      r"test_mode", r"scan_en", r"scan_in", r"scan_out"]),
    ("I/O ring", [r"io_rx\d_data", r"io_tx\d_data"]),
    ("Crosspoint", [r"xp_rx\d_data", r"xp_tx\d_data"]),
    ("Expansion bus", [r"xb_in", r"xb_out"]),
    ("AHB-Lite", [r"ahb_h(?!resetn)\w+"]),
    ("House strobes", [r"house_\w+"]),
    ("Audio stream", [r"aud_\w+"]),
]

EDGE_OPPOSITE = {"south": "north", "north": "south", "west": "east", "east": "west"}


def bits(name):
    """Sort key: base name, then bit number"""
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


# ---- Partition abstract ----------------------------------------------------
def read_lef(path):
    """Die size, signal pins {name: (dir, [(layer, box)])} and supply shapes"""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise SystemExit(f"pin_order: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    supplies = defaultdict(list)
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name].extend(shapes)
        else:
            pins[name] = (direction.group(1).lower() if direction else "?", shapes)
    if not pins:
        raise SystemExit(f"pin_order: no signal pins in {path}")
    return width, height, pins, supplies


def edge_of(box, width, height):
    """Edge that a pin shape touches and its centre along that edge"""
    x0, y0, x1, y1 = box
    tolerance = 0.005
    if abs(x0) < tolerance:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < tolerance:
        return "east", (y0 + y1) / 2
    if abs(y0) < tolerance:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < tolerance:
        return "north", (x0 + x1) / 2
    return None, None


def port_rows(path):
    width, height, pins, supplies = read_lef(path)
    rows = {}
    for name, (direction, shapes) in pins.items():
        if len(shapes) != 1:
            raise SystemExit(f"pin_order: {name} has {len(shapes)} shapes, expected one")
        layer, box = shapes[0]
        edge, position = edge_of(box, width, height)
        if edge is None:
            raise SystemExit(f"pin_order: {name} at {box} is not on the outline")
        rows[name] = {"name": name, "dir": direction, "edge": edge, "layer": layer,
                      "position": position, "partner": ""}
    return width, height, rows, supplies


# ---- Top database ----------------------------------------------------------
def top_rows(path):
    try:
        import odb
    except ImportError:
        raise SystemExit("pin_order: a database needs OpenROAD's odb, so run the script with openroad -python")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit(f"pin_order: {path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu

    def faced(bterm):
        """Partition pin behind a top pin, through its port buffers"""
        net = bterm.getNet()
        previous = None
        for _ in range(8):
            if net is None:
                return "open"
            cells = [iterm for iterm in net.getITerms()
                     if iterm.getInst() != previous and iterm.getInst().getMaster().getName() != "sg13g2_antennanp"]
            if len(cells) != 1:
                return "several"
            inst = cells[0].getInst()
            if inst.getMaster().getName() == "sdi_port":
                return f"{inst.getName()}/{cells[0].getMTerm().getName()}"
            if not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                return "hub logic"
            side = "isOutputSignal" if bterm.getIoType() == "INPUT" else "isInputSignal"
            following = [iterm for iterm in inst.getITerms() if getattr(iterm, side)()]
            previous = inst
            net = following[0].getNet()
        return "several"

    rows = {}
    supplies = defaultdict(list)
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            for box in boxes:
                supplies[name].append((box.getTechLayer().getName(),
                                       tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
            continue
        if len(boxes) != 1:
            raise SystemExit(f"pin_order: {name} has {len(boxes)} shapes, expected one")
        box = boxes[0]
        shape = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        edge, position = edge_of(shape, width, height)
        if edge is None:
            raise SystemExit(f"pin_order: {name} at {shape} is not on the outline")
        rows[name] = {"name": name, "dir": bterm.getIoType().lower(), "edge": edge,
                      "layer": box.getTechLayer().getName(), "position": position,
                      "partner": faced(bterm)}
    if not rows:
        raise SystemExit(f"pin_order: no signal pins in {path}")
    return width, height, rows, supplies


# ---- Tables ----------------------------------------------------------------
def table(title, header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda cells: ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    out = [f".. table:: {title}", "", rule, line(header), rule]
    out += [line(cells) for cells in body]
    out += [rule, ""]
    return out


def heading(text, mark):
    return [text, mark * len(text), ""]


def grouped(rows, groups):
    taken = {}
    for name in rows:
        for index, (title, patterns) in enumerate(groups):
            if any(re.fullmatch(pattern, base(name)) for pattern in patterns):
                taken[name] = index
                break
        else:
            raise SystemExit(f"pin_order: pin {name} belongs to no bus group")
    result = []
    for index, (title, patterns) in enumerate(groups):
        members = [name for name in rows if taken[name] == index]
        order = {}
        for name in members:
            for rank, pattern in enumerate(patterns):
                if re.fullmatch(pattern, base(name)):
                    order[name] = rank
                    break
        # Buses that share a pattern follow each other from their lowest pin.
        lowest = defaultdict(lambda: float("inf"))
        for name in members:
            lowest[base(name)] = min(lowest[base(name)], rows[name]["position"])
        members.sort(key=lambda name: (order[name], lowest[base(name)], bits(name)))
        result.append((title, members))
    return result


def pair_partners(rows):
    """The pin on the opposite edge at the same position and layer"""
    index = {}
    for row in rows.values():
        index[(row["edge"], row["layer"], round(row["position"], 3))] = row["name"]
    for row in rows.values():
        key = (EDGE_OPPOSITE[row["edge"]], row["layer"], round(row["position"], 3))
        row["partner"] = index.get(key, "")


def summary(rows, members):
    """One line a bus: pins, direction, edge, layers, span and least pitch"""
    lines = []
    for bus in dict.fromkeys(base(name) for name in members):
        pins = [rows[name] for name in members if base(name) == bus]
        edges = sorted({pin["edge"] for pin in pins})
        layers = sorted({pin["layer"] for pin in pins})
        positions = sorted(pin["position"] for pin in pins)
        pitch = min((b - a for a, b in zip(positions, positions[1:])), default=0.0)
        lines.append([f"``{bus}``", len(pins), pins[0]["dir"], ", ".join(edges), ", ".join(layers),
                      f"{positions[0]:.2f}", f"{positions[-1]:.2f}", f"{pitch:.2f}" if len(pins) > 1 else ""])
    return lines


def document(kind, source, run, width, height, rows, supplies, groups, partner_title, partner_note):
    name = "sdi_port" if kind == "port" else "coua_sdi"
    file_name = f"pins_{name}.rst"
    title = f"{name} Pin Order"
    what = "partition abstract" if kind == "port" else "top-level pins"
    out = [
        ".. " + "=" * 74,
        f".. {file_name}  Generated pin order of the {what}",
        ".. " + "=" * 74,
        "",
        "=" * len(title), title, "=" * len(title), "",
    ]
    out += heading("1 Source", "=")
    out += [
        f"This file is generated by ``scripts/pin_order.py`` from ``{source}``",
        f"(run {run}) and must not be edited by hand. The outline is",
        f"{width:.2f} x {height:.2f} um with its origin at the south-west corner.",
        "A position is the centre of the pin shape along its edge, x on the south",
        "and north edges and y on the west and east edges, in um.",
        partner_note,
        "",
        "It is written again with the command below, and ``--check`` in place of",
        "writing compares it with its source.",
        "",
        ".. code-block:: text",
        "",
        "   openroad -python -no_init -no_splash scripts/pin_order.py \\",
        f"     --{'lef' if kind == 'port' else 'odb'} {source} --run {run} --out doc/{file_name}",
        "",
    ]
    sections = grouped(rows, groups)

    out += heading("2 Summary", "=")
    out += ["Every bus is summarized below, with the least distance between two of",
            "its pins on one edge as the pitch.", ""]
    body = []
    for title_text, members in sections:
        body += summary(rows, members)
    out += table("Buses", ["Bus", "Pins", "Dir", "Edge", "Layer", "From", "To", "Pitch"], body)

    number = 3
    for title_text, members in sections:
        out += heading(f"{number} {title_text}", "=")
        # An initialism such as I/O or AHB-Lite keeps its capitals.
        what = title_text
        if title_text[1:2].islower():
            what = title_text[0].lower() + title_text[1:]
        if not what.endswith("pins"):
            what += " pins"
        out += [f"The {what} are listed below in bit order.", ""]
        body = [[row["name"], row["dir"], row["edge"], row["layer"], f"{row['position']:.2f}", row["partner"] or "none"]
                for row in (rows[name] for name in members)]
        out += table(title_text, ["Pin", "Dir", "Edge", "Layer", "Position", partner_title], body)
        number += 1

    out += heading(f"{number} Supply pins", "=")
    out += ["The supply pins are listed below by net, one row a shape, from west",
            "to east and then from south to north.", ""]
    body = []
    for net in sorted(supplies):
        shapes = sorted(set(supplies[net]), key=lambda shape: (shape[1][0], shape[1][1]))
        # The abstract repeats each strap's ends as short shapes, which the full
        # strap already covers.
        kept = [shape for shape in shapes
                if not any(other != shape and other[0] == shape[0]
                           and other[1][0] <= shape[1][0] and other[1][1] <= shape[1][1]
                           and other[1][2] >= shape[1][2] and other[1][3] >= shape[1][3]
                           for other in shapes)]
        body += [[net, layer, f"{box[0]:.2f}", f"{box[2]:.2f}", f"{box[1]:.2f}", f"{box[3]:.2f}"] for layer, box in kept]
    out += table("Supply pins", ["Net", "Layer", "x from", "x to", "y from", "y to"], body)
    return "\n".join(out).rstrip() + "\n"


# ---- Main ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin order tables from the partition's LEF or the top's database")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="partition abstract LEF")
    source.add_argument("--odb", help="top database")
    parser.add_argument("--run", required=True, help="run that wrote the source, as in runs/index.rst")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    arguments = parser.parse_args()
    source_path = arguments.lef or arguments.odb
    if not os.path.isfile(source_path):
        raise SystemExit(f"pin_order: {source_path} does not exist")

    if arguments.lef:
        width, height, rows, supplies = port_rows(arguments.lef)
        pair_partners(rows)
        text = document("port", arguments.lef, arguments.run, width, height, rows, supplies,
                        PORT_GROUPS, "Partner",
                        "The partner is the pin at the same position and on the same layer on the\n"
                        "opposite edge, which a neighbouring partition meets straight across the\n"
                        "channel.")
    else:
        width, height, rows, supplies = top_rows(arguments.odb)
        text = document("top", arguments.odb, arguments.run, width, height, rows, supplies,
                        TOP_GROUPS, "Partition pin",
                        "The partition pin is the one that the top pin reaches through its port\n"
                        "buffer. A pin that fans out is marked several, and one that ends in the\n"
                        "hub's logic is marked hub logic.")

    if arguments.check:
        old = open(arguments.out).read() if os.path.exists(arguments.out) else ""
        if old != text:
            for line in list(difflib.unified_diff(old.splitlines(), text.splitlines(), arguments.out, source_path, lineterm=""))[:12]:
                print(line)
            print(f"PINS FAIL {arguments.out} differs from its source")
            return 1
        print(f"PINS PASS {arguments.out}")
        return 0
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"pin_order: {len(rows)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            status = 1
        else:
            status = stop.code or 0
    sys.stdout.flush()
    sys.stderr.flush()
    # openroad -python turns sys.exit into a traceback, so the status is
    # passed on directly.
    os._exit(status)
