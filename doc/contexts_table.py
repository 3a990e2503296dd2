#!/usr/bin/env python3
# ============================================================================
# contexts_table.py  Partition contexts table for the integration datasheet
# ============================================================================
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flat")
run = sys.argv[2] if len(sys.argv) > 2 else "RUN"
instances = ["u_port0", "u_port1", "u_port2", "u_port3"]


def number(text):
    return None if text == "--" else float(text)


# ---- Contexts tables and summaries -----------------------------------------
rows = {}
means = {}
for corner in ("slow", "fast"):
    table = folder / f"contexts_func_{corner}.rst"
    summary = folder / f"contexts_func_{corner}.txt"
    for file in (table, summary):
        if not file.is_file():
            sys.exit(f"contexts_table: no {file}")
    count = 0
    for line in table.read_text().splitlines():
        fields = line.split()
        if len(fields) < 11 or fields[0] not in instances:
            continue
        count += 1
        rows[(corner, fields[0], fields[1])] = {
            "setup": number(fields[2]), "hold": number(fields[4]), "slew": number(fields[6]),
            "setup_slack": number(fields[8]), "hold_slack": number(fields[9])}
    if count != 4 * 16:
        sys.exit(f"contexts_table: {count} rows in {table}, expected 64")
    for line in summary.read_text().splitlines():
        match = re.match(r"(u_port\d)\s+\d+ registers, mean clock arrival ([0-9.]+) ns late", line)
        if match:
            means[(corner, match.group(1))] = float(match.group(2))
    if len([key for key in means if key[0] == corner]) != 4:
        sys.exit(f"contexts_table: no mean arrivals in {summary}")


def pick(corner, instance, groups, key, worst):
    values = [rows[(corner, instance, group)][key] for group in groups
              if (corner, instance, group) in rows and rows[(corner, instance, group)][key] is not None]
    return worst(values) if values else None


def cells(corner, groups, key, worst, signed=False):
    out = []
    for instance in instances:
        value = pick(corner, instance, groups, key, worst)
        out.append("--" if value is None else (f"{value:+.3f}" if signed else f"{value:.3f}"))
    return out


every = sorted({group for (_, _, group) in rows})
links_in = [group for group in every if group.startswith("lk_") and group.endswith("_i")]
links_out = [group for group in every if group.startswith("lk_") and group.endswith("_o")]

# ---- Table -----------------------------------------------------------------
lines = [
    ("Mean register arrival, late, slow", [f"{means[('slow', i)]:.3f}" for i in instances], ""),
    ("Mean register arrival, late, fast", [f"{means[('fast', i)]:.3f}" for i in instances], ""),
    ("``xb_in`` outside", cells("slow", ["xb_in"], "setup", max), "4.0"),
    ("``xb_out`` outside", cells("slow", ["xb_out"], "setup", max), "4.0"),
    ("``lk_*`` inputs outside, worst", cells("slow", links_in, "setup", max), "4.0"),
    ("``lk_*`` outputs outside, worst", cells("slow", links_out, "setup", max), "4.0"),
    ("``io_rx_data`` outside", cells("slow", ["io_rx_data"], "setup", max), "3.0"),
    ("``io_tx_data`` outside", cells("slow", ["io_tx_data"], "setup", max), "3.0"),
    ("``xp_tx_data`` outside", cells("slow", ["xp_tx_data"], "setup", max), "4.0"),
    ("``xp_rx_data`` outside", cells("slow", ["xp_rx_data"], "setup", max), "4.0"),
    ("``ft_w_i`` to ``ft_e_o``, pin to pin", cells("slow", ["ft_w_i-ft_e_o"], "setup", max), "1.0"),
    ("``ft_e_i`` to ``ft_w_o``, pin to pin", cells("slow", ["ft_e_i-ft_w_o"], "setup", max), "1.0"),
    ("Hold outside, worst, fast", cells("fast", every, "hold", min, True), "0.0"),
    ("Input slew, worst, slow", cells("slow", every, "slew", max), "0.80"),
    ("Setup slack through the pins, slow", cells("slow", every, "setup_slack", min, True), ""),
    ("Hold slack through the pins, fast", cells("fast", every, "hold_slack", min, True), ""),
]
width = max(len(label) for label, _, _ in lines)
rule = "   " + " ".join(["=" * width] + ["=" * 8] * 4 + ["=" * 6])
print(f".. table:: Partition contexts in flat timing, function mode ({run})")
print()
print(rule)
print("   " + " ".join(["Figure (ns)".ljust(width)] + [i.ljust(8) for i in instances] + ["Budget"]))
print(rule)
for label, values, budget in lines:
    print("   " + " ".join([label.ljust(width)] + [v.ljust(8) for v in values] + [budget]).rstrip())
print(rule)
