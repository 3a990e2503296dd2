#!/usr/bin/env python3
# ============================================================================
# signoff_tables.py  Datasheet tables from the sign-off run folders
# ============================================================================
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rst

GENERATOR = "signoff_tables.py"
REPOSITORY = Path(__file__).resolve().parents[2]
TABLES = ["port_slack", "partition_clock", "static_drop", "signoff"]

# Sign-off limit on clock pin slew, typical corner
CLOCK_SLEW_LIMIT_PS = 150


def options(parser):
    parser.add_argument("--port-run", default="sdi_port-RUN", help="partition run of a column head")
    parser.add_argument("--top-run", default="coua_sdi-RUN", help="top run of a column head")


def corner_folder(folder, corner):
    found = sorted(Path(folder).glob(f"{corner}_*"))
    if not found:
        raise rst.Missing(f"{folder}/{corner}_* does not exist")
    return found[0]


def report(build, level):
    path = rst.need(Path(build) / "signoff" / level / "report.json", "sign-off report")
    figures = json.loads(path.read_text()).get("figures", {})
    if not figures:
        raise rst.Missing(f"{path} holds no figures")
    return path, figures


def figure(figures, key, path):
    if key not in figures:
        raise rst.Missing(f"{path} has no figure {key}")
    return figures[key]


def worst_slack(figures, kind, corner, path):
    keys = [key for key in figures if re.match(fr"{kind}_slack_(func|shift)_{corner}_", key)]
    if not keys:
        raise rst.Missing(f"{path} has no {kind} slack at the {corner} corner")
    return min(figures[key] for key in keys)


def register(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ----------------------------------------------------------------------------
# Port slack at sign-off
# ----------------------------------------------------------------------------
def endpoint_slacks(path, kind):
    """Worst path of each endpoint from the timer's endpoint list"""
    paths = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == kind and len(fields) >= 7:
            paths.append((float(fields[4]), fields[5], fields[6]))
    if not paths:
        raise rst.Missing(f"{path} lists no {kind} slack")
    return paths


def port_slack(build, run):
    timing = rst.need(Path(build) / "signoff" / "sdi_port" / "timing" / "func", "partition timing")
    slow = rst.need(corner_folder(timing, "slow") / "sta.tsv")
    fast = rst.need(corner_folder(timing, "fast") / "sta.tsv")
    setup = endpoint_slacks(slow, "max")
    hold = endpoint_slacks(fast, "min")
    ports = {bus(fields.split("\t")[1]) for fields in slow.read_text().splitlines() if fields.startswith("port\t")}

    inputs = ["io_rx_data", "xp_tx_data", "xb_in", "lk_w_up_i", "lk_w_dn_i", "lk_e_up_i", "lk_e_dn_i"]
    outputs = ["io_tx_data", "xp_rx_data", "xb_out", "lk_w_up_o", "lk_w_dn_o", "lk_e_up_o", "lk_e_dn_o"]
    order = ["io_rx_data", "io_tx_data", "xp_tx_data", "xp_rx_data", "xb_in", "xb_out",
             "lk_w_up_i", "lk_w_dn_i", "lk_e_up_i", "lk_e_dn_i", "lk_w_up_o", "lk_w_dn_o", "lk_e_up_o", "lk_e_dn_o",
             "ft_w_i", "ft_e_i", "port_id", "scan_in", "scan_out"]
    missing = [group for group in order if group not in ports]
    if missing:
        raise rst.Missing(f"{slow} lists no port of {', '.join(missing)}")

    def select(group, paths):
        """Paths from an input group to registers, or from registers to an output group"""
        if group in outputs or group == "scan_out":
            return [path for path in paths if bus(path[1]) == group and bus(path[2]) != "port_id"]
        if group in ("ft_w_i", "ft_e_i", "port_id"):
            return [path for path in paths if bus(path[2]) == group and bus(path[1]) in ports]
        return [path for path in paths if bus(path[2]) == group and bus(path[1]) not in ports]

    def described(group, path):
        slack, end, start = path
        if group in ("ft_w_i", "ft_e_i", "port_id"):
            return f"``{start}`` to ``{end}``"
        if group in outputs or group == "scan_out":
            return f"from ``{register(start)}``"
        station = re.match(r"u_xb_station\.xb_out\[(\d+)\]", register(end))
        if group == "xb_in" and station and start == f"xb_in[{station.group(1)}]":
            return f"``{start}`` to its station flop"
        if end.endswith("/SCD"):
            return f"to the scan input of ``{register(end)}``"
        return f"to ``{register(end)}``"

    rows = []
    for group in order:
        setup_paths = select(group, setup)
        hold_paths = select(group, hold)
        if not setup_paths:
            raise rst.Missing(f"{slow} has no setup path through {group}")
        worst = min(setup_paths)
        label = {"ft_w_i": "``ft_w_i`` to ``ft_e_o``", "ft_e_i": "``ft_e_i`` to ``ft_w_o``"}.get(group, f"``{group}``")
        rows.append([label, f"{worst[0]:+.3f}", f"{min(hold_paths)[0]:+.3f}" if hold_paths else "",
                     described(group, worst)])
    return rst.table(f"Port slack at sign-off ({run})",
                     ["Ports", "Setup, slow (ns)", "Hold, fast (ns)", "Worst setup path"],
                     rows, GENERATOR, [rst.shown(slow, build), rst.shown(fast, build)])


# ----------------------------------------------------------------------------
# Partition clock figures
# ----------------------------------------------------------------------------
def clock_pin(lib):
    text = lib.read_text()
    match = re.search(r'pin\("?clk_video"?\)\s*\{(.*?)\n    \}', text, re.S)
    if not match:
        raise rst.Missing(f"{lib} has no clk_video pin")
    pin = match.group(1)
    load = re.search(r"capacitance\s*:\s*([0-9.]+)", pin)
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(fr"timing_type\s*:\s*{kind};(.*?)\n      \}}", pin, re.S)
        if not arc:
            raise rst.Missing(f"{lib} has no {kind} on clk_video")
        values = [float(value) for value in re.findall(r'values\("([0-9.]+)"\)', arc.group(1))]
        if len(values) != 2:
            raise rst.Missing(f"{lib} has no scalar rise and fall {kind}")
        paths[kind] = values
    if not load:
        raise rst.Missing(f"{lib} has no clk_video capacitance")
    return float(load.group(1)), paths["min_clock_tree_path"], paths["max_clock_tree_path"]


def partition_clock(build, run):
    abstract = Path(build) / "sdi_port" / "abstract"
    path, figures = report(build, "sdi_port")
    rows = []
    sources = []
    for corner, label in (("slow", "slow"), ("typ", "typical"), ("fast", "fast")):
        lib = rst.need(abstract / f"sdi_port_{corner}.lib", "partition timing view")
        sources.append(rst.shown(lib, build))
        load, shortest, longest = clock_pin(lib)
        keys = [key for key in figures if re.match(fr"clock_arrival_clk_video_func_{corner}_", key)]
        if not keys:
            raise rst.Missing(f"{path} has no clk_video arrival at the {label} corner")
        rows.append([label, f"{load:.4f}", f"{shortest[0]:.3f} / {shortest[1]:.3f}",
                     f"{longest[0]:.3f} / {longest[1]:.3f}", f"{figures[keys[0]]:.3f}"])
    sources.append(rst.shown(path, build))
    return rst.table(f"Partition clock figures ({run}, ``build/sdi_port/abstract/sdi_port_<corner>.lib``)",
                     ["Corner", "Clock pin\nload (pF)", "Min tree path,\nrise / fall\n(ns)",
                      "Max tree path,\nrise / fall\n(ns)", "Mean register\narrival (ns)"],
                     rows, GENERATOR, sources)


# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
def drop(build, level, rail):
    log = rst.need(Path(build) / "signoff" / level / "ir" / f"{rail}.log", "drop analysis")
    text = log.read_text()
    volts = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
    percent = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", text)
    if not volts or not percent:
        raise rst.Missing(f"{log} has no IR report")
    return float(percent.group(1)), float(volts.group(1)) * 1000, log


def drop_limit(level):
    path = rst.need(REPOSITORY / "signoff" / f"{level}.limits.toml", "limits")
    limit = tomllib.loads(path.read_text()).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise rst.Missing(f"{path} has no ir_drop_pct")
    return limit


def static_drop(build, run, port_run, top_run):
    rows = []
    sources = []
    for rail in ("VDD", "VSS"):
        cells = [rail]
        total = 0.0
        for level in ("sdi_port", "coua_sdi"):
            percent, millivolts, log = drop(build, level, rail)
            sources.append(rst.shown(log, build))
            total += percent
            cells.append(f"{percent:.2f}% ({millivolts:.2f} mV) of {drop_limit(level):.1f}%")
        # Sum of the rounded report figures
        cells.append(f"{total:.2f}%")
        rows.append(cells)
    return rst.table(f"Static drop at sign-off ({run})",
                     ["Rail", f"Partition, run {port_run}", f"Top, run {top_run}", "Sum"],
                     rows, GENERATOR, sources)


# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
def partition_pin_slew(build):
    """Worst input slew at a partition pin in flat timing, with its limit"""
    path = rst.need(Path(build) / "flat" / "contexts_func_slow.rst", "flat timing contexts")
    lines = path.read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if re.match(r"\s*=+( +=+)+\s*$", line)]
    if len(rules) < 3:
        raise rst.Missing(f"{path} holds no contexts table")
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])] + [None]

    def cells(line):
        return [line[starts[index]:starts[index + 1]].strip() for index in range(len(starts) - 1)]

    header = cells(lines[rules[0] + 1])
    for name in ("Instance", "Group", "Slew (ns)", "Limit"):
        if header.count(name) != 1:
            raise rst.Missing(f"{path} has no single column {name}")
    instance_column, group_column = header.index("Instance"), header.index("Group")
    slew_column, limit_column = header.index("Slew (ns)"), header.index("Limit")

    slews = []
    instances = set()
    for line in lines[rules[1] + 1:rules[2]]:
        row = cells(line)
        if not re.match(r"u_port\d$", row[instance_column]):
            raise rst.Missing(f"{path} has a row without an instance: {line.strip()}")
        instances.add(row[instance_column])
        if row[slew_column] == "--":
            continue
        try:
            slew, limit = float(row[slew_column]), float(row[limit_column])
        except ValueError:
            raise rst.Missing(f"{path} has an unreadable slew or limit: {line.strip()}")
        slews.append((slew, limit, row[instance_column], row[group_column]))
    if sorted(instances) != ["u_port0", "u_port1", "u_port2", "u_port3"]:
        raise rst.Missing(f"{path} does not list all four partitions")
    if not slews:
        raise rst.Missing(f"{path} gives no slew at a partition pin")
    slew, limit, instance, group = max(slews)
    if slew <= 0 or limit <= 0:
        raise rst.Missing(f"{path} gives a slew of {slew} ns against a limit of {limit} ns")
    # A feedthrough's slew stands at its input pins
    return slew, limit, instance, group.split("-")[0], path


def signoff(build, run, port_run, top_run):
    port_path, port = report(build, "sdi_port")
    top_path, top = report(build, "coua_sdi")
    slew, limit, instance, group, slew_path = partition_pin_slew(build)

    def both(text):
        return [text(port, port_path), text(top, top_path)]

    def drops(level):
        return " / ".join(f"{drop(build, level, rail)[0]:.2f}%" for rail in ("VDD", "VSS"))

    rows = [
        ["Setup slack, slow"] + both(lambda f, p: f"{worst_slack(f, 'setup', 'slow', p):+.3f} ns"),
        ["Hold slack, fast"] + both(lambda f, p: f"{worst_slack(f, 'hold', 'fast', p):+.3f} ns"),
        ["``clk_video`` skew, slow"] + both(lambda f, p: f"{figure(f, 'clock_skew_ns', p):.3f} ns"),
        ["Port registers from their mean"] + both(lambda f, p: f"{figure(f, 'port_skew_ns', p):.3f} ns"),
        ["Clock pin slew, typical", f"{figure(port, 'clock_slew_ps', port_path):.1f} ps",
         f"{figure(top, 'clock_slew_ps', top_path):.1f} ps of {CLOCK_SLEW_LIMIT_PS}"],
        ["Worst partition pin slew, slow", "", f"{slew:.3f} ns of {limit:.2f}\n(``{instance}``\n``{group}``)"],
        ["Static drop, VDD / VSS", drops("sdi_port"), drops("coua_sdi")],
    ]
    return rst.table(f"Sign-off of {run}", ["Figure", port_run, top_run], rows, GENERATOR,
                     [rst.shown(port_path, build), rst.shown(top_path, build), rst.shown(slew_path, build),
                      "build/signoff/<level>/ir"])


def main():
    options_read = rst.arguments("Datasheet tables from the sign-off run folders", TABLES, options)
    build = options_read.build
    rst.need(build, "build folder")
    if options_read.table == "port_slack":
        return port_slack(build, options_read.run)
    if options_read.table == "partition_clock":
        return partition_clock(build, options_read.run)
    if options_read.table == "static_drop":
        return static_drop(build, options_read.run, options_read.port_run, options_read.top_run)
    return signoff(build, options_read.run, options_read.port_run, options_read.top_run)


if __name__ == "__main__":
    rst.run(main)
