#!/usr/bin/env python3
# ============================================================================
# budget_view.py  Partition view with its port budgets as constraints
# ============================================================================

# Writes a run-time copy of a partition timing view for the top's repair
# sessions. The partition was closed on port budgets counted from the mean
# clock arrival at its registers, while the view's setup and hold
# constraints only hold what the routed partition needs inside. Each data
# input's constraints are raised to its budget here, so that the top's
# repair also keeps every instance inside the budgets:
#
#   hold   max(view, early insertion)                  outside hold >= 0
#   setup  max(view, period - uncertainty - late insertion - budget)
#
# Insertion is the mean register arrival after the clock pin, at this
# corner. Sign-off times the partition through the view itself, never
# through this copy.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--insertion", required=True, help="file with early and late mean insertion, ns")
parser.add_argument("--period", type=float, default=6.734)
parser.add_argument("--setup-uncertainty", type=float, default=0.20)
parser.add_argument("--clock", default="clk_video")
arguments = parser.parse_args()

# ---- Budgets by input group --------------------------------------------------
# From the partition's function constraints. The feedthroughs and the
# static pins have no register budget and keep the view's values.
budgets = {
    "io_rx_data": 3.0,
    "xp_tx_data": 4.0,
    "xb_in": 4.0,
    "lk_w_up_i": 4.0,
    "lk_w_dn_i": 4.0,
    "lk_e_up_i": 4.0,
    "lk_e_dn_i": 4.0,
}


def fail(message):
    sys.exit("budget_view: %s" % message)


# ---- Insertion -------------------------------------------------------------
insertion = {}
with open(arguments.insertion) as source:
    for line in source:
        match = re.match(r"\s*(early|late)\b\D*?(-?[0-9]+\.?[0-9]*)", line)
        if match:
            insertion[match.group(1)] = float(match.group(2))
for edge in ("early", "late"):
    if edge not in insertion:
        fail("no %s insertion in %s" % (edge, arguments.insertion))

hold_floor = insertion["early"]
setup_floor = {group: arguments.period - arguments.setup_uncertainty - insertion["late"] - budget
               for group, budget in budgets.items()}

# ---- Edit ------------------------------------------------------------------
with open(arguments.source) as source:
    lines = source.read().split("\n")

output = []
group = None
arc_type = None
raised = {"hold_rising": 0, "setup_rising": 0}
seen = {"hold_rising": 0, "setup_rising": 0}
for line in lines:
    pin_match = re.match(r'\s*pin\("([^"\[]+)', line)
    if pin_match:
        group = pin_match.group(1)
        arc_type = None

    type_match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if type_match:
        arc_type = type_match.group(1)

    values_match = re.match(r'(\s*values\(")([^"]*)("\).*)', line)
    if values_match and group in budgets and arc_type in raised:
        floor = hold_floor if arc_type == "hold_rising" else setup_floor[group]
        values = [float(value) for value in values_match.group(2).split(",")]
        seen[arc_type] += 1
        if min(values) < floor:
            raised[arc_type] += 1
        values = [max(value, floor) for value in values]
        line = values_match.group(1) + ", ".join("%.5f" % value for value in values) + values_match.group(3)

    output.append(line)

if seen["hold_rising"] == 0 or seen["setup_rising"] == 0:
    fail("%s has no setup or hold constraints on the budgeted inputs" % arguments.source)

with open(arguments.target, "w") as target:
    target.write("\n".join(output))

print("budget_view: %s: insertion early %.3f late %.3f ns, hold raised on %d of %d tables, setup on %d of %d"
      % (arguments.target, insertion["early"], insertion["late"],
         raised["hold_rising"], seen["hold_rising"], raised["setup_rising"], seen["setup_rising"]))
