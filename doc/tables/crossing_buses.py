#!/usr/bin/env python3
# ============================================================================
# crossing_buses.py  Crossing bus table from the partition's abstract
# ============================================================================
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import rst
from pin_order import base, bits, edge_of, read_lef

GENERATOR = "crossing_buses.py"

# Bus, west pins, east pins, register stages
BUSES = [
    ("Expansion bus", "xb_in", "xb_out", "one, ``u_xb_station``"),
    ("Feedthrough, west to east", "ft_w_i", "ft_e_o", "none"),
    ("Feedthrough, east to west", "ft_w_o", "ft_e_i", "none"),
    ("Up bundle, west in", "lk_w_up_i", "lk_e_up_o", "one a hop, link node"),
    ("Up bundle, west out", "lk_w_up_o", "lk_e_up_i", "one a hop, link node"),
    ("Down bundle, west in", "lk_w_dn_i", "lk_e_dn_o", "one a hop, link node"),
    ("Down bundle, west out", "lk_w_dn_o", "lk_e_dn_i", "one a hop, link node"),
]


def main():
    arguments = rst.arguments("Crossing bus table from the partition's abstract")
    lef = rst.need(Path(arguments.build) / "sdi_port" / "abstract" / "sdi_port.lef", "partition abstract")
    width, height, pins, _ = read_lef(lef)

    def side(group, edge):
        found = {}
        for name, (_, shapes) in pins.items():
            if base(name) != group:
                continue
            if len(shapes) != 1:
                raise rst.Missing(f"{name} has {len(shapes)} shapes in {lef}")
            layer, box = shapes[0]
            pin_edge, position = edge_of(box, width, height)
            if pin_edge != edge:
                raise rst.Missing(f"{name} is not on the {edge} edge of {lef}")
            found[bits(name)[1]] = (layer, position)
        if not found:
            raise rst.Missing(f"{lef} has no {group} pins")
        return found

    rows = []
    for label, west_group, east_group, stages in BUSES:
        west = side(west_group, "west")
        east = side(east_group, "east")
        if west != east:
            raise rst.Missing(f"{west_group} and {east_group} do not face each other at the same heights and layers")
        layers = sorted({layer for layer, _ in west.values()}, key=lambda name: name[-1])
        heights = [position for _, position in west.values()]
        rows.append([label, str(len(west)), f"``{west_group}`` /\n``{east_group}``" if "ft" in west_group or
                     "lk" in west_group else f"``{west_group}`` / ``{east_group}``", ", ".join(layers),
                     f"{min(heights):.2f} to {max(heights):.2f}", stages])
    return rst.table(f"Crossing buses of the partition ({arguments.run}, ``build/sdi_port/abstract/sdi_port.lef``)",
                     ["Bus", "Bits", "West / east pins", "Layer", "Height (um)", "Register stages"],
                     rows, GENERATOR, [rst.shown(lef, arguments.build)])


if __name__ == "__main__":
    rst.run(main)
