#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest and checksums of the hand-off package
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def fail(message):
    print(f"HANDOFF MANIFEST FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(caption, header, rows):
    """An RST simple table"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", "   " + rule]
    lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines + [""]


# ---- Sign-off run of each database -----------------------------------------
def signoff_run(signoff_dir, level, database, digest, runs, reports):
    """The named run of this database and the sign-off report that judged it"""
    labels = [label for label, prefix in runs if digest.startswith(prefix)]
    label = labels[0] if labels else "a run not yet named"
    report_path = os.path.join(signoff_dir, reports.get(level, level), "report.json")
    if not os.path.exists(report_path):
        return f"{label}, no sign-off report beside it"
    report = json.load(open(report_path))
    tail = f"{level}/{os.path.basename(database)}"
    judged = [value for key, value in report.get("inputs", {}).items() if key.endswith(tail)]
    if digest not in judged:
        return f"{label}, not the database that sign-off judged"
    return f"{label}, sign-off {report.get('verdict', 'unknown')} on this database"


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest")
    parser.add_argument("--package", required=True)
    parser.add_argument("--entry", nargs=4, action="append", required=True,
                        metavar=("FILE", "TARGET", "SOURCE", "LEVEL"),
                        help="package file, make target, final database, level")
    parser.add_argument("--run", action="append", default=[], metavar="RUN=DIGEST",
                        help="a recorded run and the start of its final database's SHA-256")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--check", required=True, help="verdict lines of the package's own check")
    parser.add_argument("--doc", nargs="+", required=True, help="documents that the package refers to")
    parser.add_argument("--release", help="release that the package holds")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=RUN",
                        help="sign-off run folder of a level, where it is not named as the level")
    arguments = parser.parse_args()
    reports = dict(item.split("=", 1) for item in arguments.report)

    runs = [tuple(item.split("=", 1)) for item in arguments.run]
    databases = {}
    rows = []
    sums = []
    for name, target, source, level in arguments.entry:
        path = os.path.join(arguments.package, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        if source not in databases:
            databases[source] = (level, sha256(source))
        digest = sha256(path)
        sums.append(f"{digest}  {name}")
        written = ", then ".join(f"``make {step}``" for step in target.split("+"))
        rows.append([f"``{name}``", digest, written, f"``{source}``"])

    database_rows = []
    for source, (level, digest) in databases.items():
        run = signoff_run(arguments.signoff, level, source, digest, runs, reports)
        database_rows.append([f"``{source}``", digest, run])

    document_rows = [[f"``{path}``", sha256(path)] for path in arguments.doc]

    # A failing session is listed with its reason, and the manifest is
    # written all the same, so that the package shows its own misses.
    check_rows = []
    failures = 0
    for line in open(arguments.check):
        match = re.match(r"^HANDOFF CHECK (PASS|FAIL) (\S+) (\S+) (\S+?):? (.*)$", " ".join(line.split()))
        if not match:
            if line.strip():
                fail(f"unreadable verdict in {arguments.check}: {line.strip()}")
            continue
        verdict, level, mode, corner, rest = match.groups()
        slacks = re.search(r"setup ([+-][\d.]+) ns\s+hold ([+-][\d.]+) ns", rest)
        setup, hold = slacks.groups() if slacks else ("n/a", "n/a")
        if verdict == "FAIL":
            failures += 1
            verdict = "FAIL, " + rest.split(",")[0]
        check_rows.append([level, mode, corner, setup, hold, verdict])
    if not check_rows:
        fail(f"no verdict in {arguments.check}")

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

    title = "Coua-SDI Hand-off Package"
    lines = [".. " + "=" * 74, ".. MANIFEST.rst  Files of the hand-off package and their sources", ".. " + "=" * 74, ""]
    lines += ["=" * len(title), title, "=" * len(title), ""]
    if arguments.release:
        lines += [f"The package holds release {arguments.release}.", ""]
    lines += ["This file is generated by ``scripts/handoff_manifest.py`` (``make handoff``) from",
              f"the repository at commit {commit or 'unknown'}. ``SHA256SUMS`` beside it holds",
              "the same checksums for ``sha256sum -c``.", ""]
    lines += ["1 Files", "=======", "",
              "Every file of the package is listed below with the make target that wrote",
              "it and the final database that it was taken from.", ""]
    lines += table("Package files", ["File", "SHA-256", "Written by", "Final database"], rows)
    lines += ["2 Databases and runs", "====================", "",
              "Each final database is listed with its run, which is named only when the",
              "database's checksum is the one recorded for that run. It is marked as",
              "signed off only when the sign-off report names exactly this database.", ""]
    lines += table("Final databases", ["Database", "SHA-256", "Run"], database_rows)
    lines += ["3 Documents", "===========", "",
              "The bus plan, the partition budgets and the pin orders are not part of the",
              "package. They stand in the documents below, at the checksums given.", ""]
    lines += table("Documents", ["Document", "SHA-256"], document_rows)
    lines += ["4 Own check", "===========", "",
              "The package was timed alone in a fresh OpenSTA session for each level, mode",
              "and corner, with the kit's Liberty files and nothing outside the package.",
              "Slacks are the worst of every path group, in ns.", ""]
    lines += table("Check results", ["Level", "Mode", "Corner", "Setup", "Hold", "Verdict"], check_rows)

    with open(os.path.join(arguments.package, "MANIFEST.rst"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(arguments.package, "SHA256SUMS"), "w") as handle:
        handle.write("\n".join(sums) + "\n")
    print(f"HANDOFF MANIFEST PASS {len(rows)} files, {len(databases)} databases, "
          f"{len(check_rows) - failures} of {len(check_rows)} check sessions passed")


if __name__ == "__main__":
    main()
