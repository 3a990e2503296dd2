#!/usr/bin/env python3
# ============================================================================
# splice.py  Generated tables into the integration datasheet
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

TABLE = re.compile(r"^\.\. table:: (.*)$")
WRITTEN = re.compile(r"^\.\. Written by doc/tables/(\S+\.py) from ")

# A caption's run and build names change with every build, so a table is
# matched on its generator and the words of its caption without them.
NAMES = re.compile(r"clean build \d+|runs? (sdi_port|coua_sdi)-\d+( and (sdi_port|coua_sdi)-\d+)?")


def key(caption, generator):
    title = caption.split(" (", 1)[0]
    return generator, NAMES.sub("RUNS", title).strip()


def fail(message):
    print(f"splice: FAIL, {message}")
    sys.exit(1)


def blocks(lines):
    """Start, end and key of each generated table in the document"""
    found = []
    start = None
    for number, line in enumerate(lines):
        if TABLE.match(line):
            start = number
        written = WRITTEN.match(line)
        if written and start is not None:
            found.append((start, number, key(TABLE.match(lines[start]).group(1), written.group(1))))
            start = None
        elif written:
            fail(f"line {number + 1} ends a generated table that has no caption")
    return found


def generated(folder):
    tables = {}
    for path in sorted(Path(folder).glob("*.rst")):
        lines = path.read_text().rstrip("\n").split("\n")
        caption = TABLE.match(lines[0])
        written = WRITTEN.match(lines[-1])
        if not caption or not written:
            fail(f"{path} is not a generated table with a caption and a Written-by line")
        tables[path] = (key(caption.group(1), written.group(1)), lines)
    if not tables:
        fail(f"{folder} holds no table")
    return tables


def main():
    parser = argparse.ArgumentParser(description="Replace the generated tables of a document")
    parser.add_argument("document", help="document whose tables are replaced")
    parser.add_argument("tables", help="folder of make datasheet-tables")
    parser.add_argument("--out", help="file to write, the document itself when not given")
    arguments = parser.parse_args()

    lines = Path(arguments.document).read_text().split("\n")
    found = blocks(lines)
    tables = generated(arguments.tables)

    # Each table to exactly one block, and no block to two tables
    matched = {}
    for path, (table_key, _) in tables.items():
        places = [block for block in found if block[2] == table_key]
        if len(places) != 1:
            fail(f"{path.name} ({table_key[0]}, {table_key[1]}) matches {len(places)} tables of "
                 f"{arguments.document}")
        if places[0] in matched:
            fail(f"{path.name} and {matched[places[0]].name} both match the table at line {places[0][0] + 1}")
        matched[places[0]] = path

    # From the end, so that the earlier line numbers hold
    for block in sorted(matched, reverse=True):
        start, end, _ = block
        lines[start:end + 1] = tables[matched[block]][1]
    for block in found:
        if block not in matched:
            print(f"splice: kept the table at line {block[0] + 1} ({block[2][1]}), no generated table")

    out = arguments.out or arguments.document
    Path(out).write_text("\n".join(lines))
    print(f"splice: PASS, {len(matched)} of {len(found)} generated tables replaced in {out}")


if __name__ == "__main__":
    main()
