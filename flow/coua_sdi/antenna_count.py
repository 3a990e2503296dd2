#!/usr/bin/env python3
# ============================================================================
# antenna_count.py  Markers of the strict antenna deck by rule
# ============================================================================
"""Count the markers of a KLayout report database by rule.

Exits 1 when any rule has a marker, or when the report cannot be read.
"""
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: cannot read {path}: {error}")
        return 1

    counts = collections.Counter()
    for item in root.iter("item"):
        category = item.findtext("category", default="").strip("'")
        counts[category] += 1

    categories = root.find("categories")
    rules = [] if categories is None else [
        category.findtext("name", default="").strip("'") for category in categories]
    for rule in rules:
        print(f"{rule:12s} {counts.get(rule, 0):6d}")
    total = sum(counts.values())
    print(f"{'total':12s} {total:6d}")
    if total:
        print(f"FAIL antenna: {total} markers in {path}")
        return 1
    print(f"PASS antenna: no markers in {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: antenna_count.py REPORT.lyrdb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
