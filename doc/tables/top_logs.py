#!/usr/bin/env python3
# ============================================================================
# top_logs.py  Datasheet tables from the top's stage logs
# ============================================================================
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rst

GENERATOR = "top_logs.py"
TABLES = ["clock_trim", "clock_arrival", "partition_diodes"]
INSTANCES = ["u_port0", "u_port1", "u_port2", "u_port3"]


def clock_trim_figures(log):
    """The last trim of a stage: its summary and the partitions' clock pins"""
    text = rst.need(log, "stage log").read_text()
    summaries = re.findall(r"^clock trim: (\d+) pads, (\d+) buffers resized, pins within ([0-9.]+) ns, "
                           r"partitions ([-+0-9.]+) ns off the hub's mean plus skew$", text, re.M)
    if not summaries:
        raise rst.Missing(f"{log} has no clock trim summary")
    # Pins of the last trim, which come just before its summary
    last = text[:text.rfind("clock trim: " + summaries[-1][0] + " pads")]
    pins = {}
    for instance, arrival in re.findall(r"^clock trim: (u_port\d) clock pin at ([0-9.]+) ns(?:, .*)?$", last, re.M):
        pins[instance] = float(arrival)
    if sorted(pins) != INSTANCES:
        raise rst.Missing(f"{log} has no clock pin arrival of every partition")
    pads, resized, spread, offset = summaries[-1]
    return int(pads), int(resized), float(spread), float(offset), pins


def clock_trim(build, run):
    rows = []
    sources = []
    for stage, label in (("6_final", "Final timing round"), ("7_fix", "Last ECO stage")):
        log = Path(build) / "coua_sdi" / f"{stage}.log"
        pads, resized, spread, offset, pins = clock_trim_figures(log)
        sources.append(rst.shown(log, build))
        rows.append([label, f"{pads} pads, {resized if resized else 'none'} resized",
                     f"{min(pins.values()):.3f} to {max(pins.values()):.3f}", f"{spread:.3f}", f"{offset:+.3f}"])
    return rst.table(f"Clock trim on extracted wires ({run})",
                     ["Stage", "Pads and resizes", "Partition clock\npins, slow (ns)", "Pin spread\n(ns)",
                      "Partitions off\ntheir target (ns)"],
                     rows, GENERATOR, sources)


def flat_means(build, corner):
    summary = rst.need(Path(build) / "flat" / f"contexts_func_{corner}.txt", "flat timing summary")
    text = summary.read_text()
    partitions = {instance: (float(late), float(early)) for instance, late, early in
                  re.findall(r"^(u_port\d)\s+\d+ registers, mean clock arrival ([0-9.]+) ns late, ([0-9.]+) ns early",
                             text, re.M)}
    hub = dict(re.findall(r"^budgets of the top: (clk_\w+)\s+mean ([0-9.]+) ns", text, re.M))
    if sorted(partitions) != INSTANCES or sorted(hub) != ["clk_ahb", "clk_video"]:
        raise rst.Missing(f"{summary} has no mean arrival of every instance and hub clock")
    return partitions, {clock: float(value) for clock, value in hub.items()}, summary


def clock_arrival(build, run):
    log = Path(build) / "coua_sdi" / "7_fix.log"
    pins = clock_trim_figures(log)[4]
    slow_ports, slow_hub, slow_summary = flat_means(build, "slow")
    fast_ports, fast_hub, fast_summary = flat_means(build, "fast")

    def spread(values):
        return f"{min(values.values()):.3f} to {max(values.values()):.3f}"

    def late(ports):
        return {instance: times[0] for instance, times in ports.items()}

    # The top's budgets count from the hub's mean of early and late arrivals,
    # so the partitions are given that way too.
    def middle(ports):
        return {instance: sum(times) / 2 for instance, times in ports.items()}

    rows = [
        ["Partition clock pins", spread(pins), "", "last clock trim, ``7_fix.log``"],
        ["Partition registers, mean (late)", spread(late(slow_ports)), spread(late(fast_ports)),
         "flat timing, each instance"],
        ["Partition registers, mean of early and late", spread(middle(slow_ports)), spread(middle(fast_ports)),
         "flat timing, each instance"],
        ["Hub ``clk_video`` registers, mean of early and late", f"{slow_hub['clk_video']:.3f}",
         f"{fast_hub['clk_video']:.3f}", "flat timing"],
        ["Hub ``clk_ahb`` registers, mean of early and late", f"{slow_hub['clk_ahb']:.3f}",
         f"{fast_hub['clk_ahb']:.3f}", "flat timing"],
    ]
    return rst.table(f"Clock arrival in the top ({run})", ["Figure", "Slow (ns)", "Fast (ns)", "Source"],
                     rows, GENERATOR, [rst.shown(log, build), rst.shown(slow_summary, build),
                                       rst.shown(fast_summary, build)])


def partition_diodes(build, run):
    log = rst.need(Path(build) / "coua_sdi" / "5_1_grt.log", "global route log")
    text = log.read_text()
    placed = re.findall(r"^partition diodes: (\d+) \((\d+) at inputs, (\d+) at driven gates\)$", text, re.M)
    left = re.findall(r"^partition diodes left out: (\d+) tied inputs, (\d+) inputs without a gate, "
                      r"(\d+) diode loads, (\d+) gates sharing a pin's diode$", text, re.M)
    if not placed or not left:
        raise rst.Missing(f"{log} has no partition diode lines")
    total, inputs, gates = (int(value) for value in placed[-1])
    tied, without_gate, diode_loads, sharing = (int(value) for value in left[-1])
    if inputs + gates != total:
        raise rst.Missing(f"{log} counts {inputs} + {gates} diodes as {total}")
    rows = [
        ["Partition inputs that lead to a gate", f"{inputs:,}", ""],
        ["Partition inputs that are tied", "", f"{tied:,}"],
        ["Partition inputs that lead to no gate", "", f"{without_gate:,}"],
        ["Top gates that a partition output drives", f"{gates:,}", ""],
        ["Diodes that a partition output drives", "", f"{diode_loads:,}"],
    ]
    # A gate near a pin's diode shares it instead of getting one
    if sharing:
        rows.append(["Top gates that share a pin's diode", "", f"{sharing:,}"])
    rows.append(["All", f"{total:,}", f"{tied + without_gate + diode_loads + sharing:,}"])
    return rst.table(f"Partition diodes by rule ({run})", ["Pins", "Diodes", "Left out"], rows, GENERATOR,
                     [rst.shown(log, build)])


def main():
    options = rst.arguments("Datasheet tables from the top's stage logs", TABLES)
    rst.need(options.build, "build folder")
    return {"clock_trim": clock_trim, "clock_arrival": clock_arrival,
            "partition_diodes": partition_diodes}[options.table](options.build, options.run)


if __name__ == "__main__":
    rst.run(main)
