#!/usr/bin/env python3
# ============================================================================
# views_table.py  Views-less-flat table for the integration datasheet
# ============================================================================
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flat/views")
run = sys.argv[2] if len(sys.argv) > 2 else "RUN"

# Differences by pin group
groups = {}
order = []
for corner, column in (("slow", 0), ("fast", 1)):
    table = folder / f"views_vs_flat_func_{corner}.rst"
    if not table.is_file():
        sys.exit(f"views_table: no {table}")
    rows = 0
    for line in table.read_text().splitlines():
        fields = line.split()
        if len(fields) != 8 or not re.match(r"u_port\d$", fields[0]):
            continue
        rows += 1
        group = fields[1]
        if group.startswith("lk_"):
            group = "``lk_*`` inputs" if group.endswith("_i") else "``lk_*`` outputs"
        elif group.startswith("ft_"):
            group = "``%s`` to ``%s``" % tuple(group.split("-"))
        else:
            group = f"``{group}``"
        if group not in groups:
            groups[group] = [[], []]
            order.append(group)
        # Setup at slow, hold at fast
        value = fields[4] if corner == "slow" else fields[7]
        if value != "--":
            groups[group][column].append(float(value))
    if rows == 0:
        sys.exit(f"views_table: no rows read from {table}")

def spread(values):
    if not values:
        return "--"
    return f"{min(values):+.3f} / {max(values):+.3f}"

# Table
width = max(len(group) for group in order)
rule = "   " + "=" * width + " " + "=" * 15 + " " + "=" * 15
print(f".. table:: Views less flat, worst slack through the partition pins, {run} (ns)")
print()
print(rule)
print("   " + "Group".ljust(width) + " " + "Setup, slow".ljust(15) + " " + "Hold, fast")
print(rule)
for group in order:
    setup, hold = groups[group]
    print("   " + group.ljust(width) + " " + spread(setup).ljust(15) + " " + spread(hold))
print(rule)
