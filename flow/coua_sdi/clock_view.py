#!/usr/bin/env python3
# ============================================================================
# clock_view.py  Partition timing view with an estimated clock tree
# ============================================================================

# The copy is an estimate for the top's clock stage, never a deliverable.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clock", default="clk_video")
parser.add_argument("--pin-load", type=float, required=True, help="pF")
parser.add_argument("--insertion", type=float, required=True, help="ns")
arguments = parser.parse_args()

# ---- Shift of each arc type ------------------------------------------------
# Arcs that start or end at a register move by the tree's insertion delay, as
# a clocked view would have them. The clock tree paths take the delay itself.
shift = {
    "rising_edge": arguments.insertion,
    "setup_rising": -arguments.insertion,
    "hold_rising": arguments.insertion,
    "min_clock_tree_path": None,
    "max_clock_tree_path": None,
}
delay_tables = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def shifted(values, amount):
    if amount is None:
        numbers = [arguments.insertion for value in values.split(",")]
    else:
        numbers = [float(value) + amount for value in values.split(",")]
    return ", ".join("%.5f" % number for number in numbers)


with open(arguments.source) as source:
    text = source.read()
lines = text.split("\n")

clock_block = re.search(r'pin\("%s"\)\s*\{(.*?)\n\s*pin\(' % re.escape(arguments.clock), text, re.S)
if clock_block is None:
    raise SystemExit("clock_view: %s has no pin %s" % (arguments.source, arguments.clock))
# A view whose clock pin already carries a tree's load is copied unchanged.
clock_load = float(re.search(r"capacitance\s*:\s*([0-9.eE+-]+)", clock_block.group(1)).group(1))
if clock_load < 1.0:
    with open(arguments.target, "w") as target:
        target.write(text)
    print("clock_view: %s is clocked (clock pin %.3f pF), copied unchanged" % (arguments.source, clock_load))
    raise SystemExit(0)

# ---- Edit ------------------------------------------------------------------
output = []
pin = None
arc_type = None
table = None
pins_changed = 0
arcs_changed = 0
for line in lines:
    pin_match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if pin_match:
        pin = pin_match.group(1)
        arc_type = None

    if pin == arguments.clock and re.match(r"\s*capacitance\s*:", line):
        line = re.sub(r":\s*[0-9.eE+-]+", ": %.5f" % arguments.pin_load, line)
        pins_changed += 1

    type_match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if type_match:
        arc_type = type_match.group(1)

    table_match = re.match(r"\s*(\w+)\s*\(", line)
    if table_match and table_match.group(1) in delay_tables + ("rise_transition", "fall_transition"):
        table = table_match.group(1)

    values_match = re.match(r'(\s*values\(")([^"]*)("\).*)', line)
    if values_match and arc_type in shift and table in delay_tables:
        line = values_match.group(1) + shifted(values_match.group(2), shift[arc_type]) + values_match.group(3)
        arcs_changed += 1
    output.append(line)

if pins_changed != 1 or arcs_changed == 0:
    raise SystemExit("clock_view: %s: %d clock pin loads and %d tables changed"
                     % (arguments.source, pins_changed, arcs_changed))

with open(arguments.target, "w") as target:
    target.write("\n".join(output))
print("clock_view: %s, clock pin %.3f pF, %d tables set or moved by %.3f ns"
      % (arguments.target, arguments.pin_load, arcs_changed, arguments.insertion))
