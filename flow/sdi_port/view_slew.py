#!/usr/bin/env python3
# ============================================================================
# view_slew.py  Input slew limit on a partition timing view
# ============================================================================
import argparse
import re
import sys

# Pins that are no data inputs: the clock and the supplies
SKIPPED = {"clk_video", "VDD", "VSS"}

parser = argparse.ArgumentParser()
parser.add_argument("lib", help="Liberty view, changed in place")
parser.add_argument("setting", help="Tcl file that sets input_slew")
args = parser.parse_args()

setting = open(args.setting).read()
match = re.search(r"^set input_slew\s+([0-9.]+)\s*$", setting, re.M)
if not match:
    sys.exit(f"view_slew: no input_slew in {args.setting}")
slew = float(match.group(1))

lines = open(args.lib).read().split("\n")
if any("max_transition" in line for line in lines):
    sys.exit(f"view_slew: {args.lib} already has a max_transition")

# Generated file note
for index, line in enumerate(lines):
    if re.match(r"\s*comment\s*:", line):
        lines[index] = (f'  comment                        : "write_timing_model, with max_transition '
                        f'{slew:.2f} ns on the data inputs by flow/sdi_port/view_slew.py";')
        break
else:
    sys.exit(f"view_slew: no library comment in {args.lib}")

# Limits
result = []
pin = None
limited = 0
for line in lines:
    result.append(line)
    opened = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
    if opened:
        pin = opened.group(1)
        continue
    if pin is not None and re.match(r"\s*direction\s*:\s*input\s*;", line):
        if pin not in SKIPPED:
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f"{indent}max_transition : {slew:.4f};")
            limited += 1
    pin = None

if limited == 0:
    sys.exit(f"view_slew: no data input pin in {args.lib}")
open(args.lib, "w").write("\n".join(result))
print(f"view_slew: {args.lib}: max_transition {slew:.2f} ns on {limited} data input pins")
