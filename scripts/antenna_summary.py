#!/usr/bin/env python3
# Antenna report summary

import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_summary.py REPORT.lyrdb")
        return 2
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"strict-antenna: FAIL, unreadable report: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print("strict-antenna: FAIL, the report has no categories or items section")
        return 1
    names = [c.findtext("name") for c in categories.iter("category")]
    counts = Counter()
    lines = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] += 1
        values = [v.text or "" for v in item.iter("value")]
        text = [v for v in values if not v.startswith(("polygon", "box", "edge", "path"))]
        lines.append(f"  {category}: {' | '.join(text)[:200]}")
    print(f"strict-antenna: {len(names)} rules, {sum(counts.values())} markers")
    for name in names:
        print(f"strict-antenna: {name:<24} {counts.get(name, 0)} markers")
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
