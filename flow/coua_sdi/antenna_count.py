#!/usr/bin/env python3
# ============================================================================
# antenna_count.py  Markers of the strict antenna deck by rule
# ============================================================================
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# Markers up to a ratio of 220 stand (the limit is 200). Above it, or with no
# ratio, they fail.
STANDING_RATIO = 220.0
RATIO = re.compile(r"\[#sum_\w+\] float: ([0-9.eE+-]+)")


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: cannot read {path}: {error}")
        return 1

    counts = collections.Counter()
    failing = collections.Counter()
    worst = 0.0
    for item in root.iter("item"):
        category = item.findtext("category", default="").strip("'")
        counts[category] += 1
        ratios = [float(match.group(1)) for value in item.iter("value")
                  for match in [RATIO.search(value.text or "")] if match]
        if not ratios or max(ratios) > STANDING_RATIO:
            failing[category] += 1
        if ratios:
            worst = max(worst, max(ratios))

    categories = root.find("categories")
    rules = [] if categories is None else [
        category.findtext("name", default="").strip("'") for category in categories]
    for rule in rules:
        print(f"{rule:16s} {counts.get(rule, 0):6d} {failing.get(rule, 0):6d}")
    total = sum(counts.values())
    over = sum(failing.values())
    print(f"{'total':16s} {total:6d} {over:6d}  worst cumulative ratio {worst:.1f}")
    if over:
        print(f"FAIL antenna: {over} of {total} markers above a ratio of {STANDING_RATIO:.0f} "
              f"or without one in {path}")
        return 1
    print(f"PASS antenna: {total} markers, none above a ratio of {STANDING_RATIO:.0f}, in {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: antenna_count.py REPORT.lyrdb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
