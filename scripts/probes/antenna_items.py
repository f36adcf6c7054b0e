#!/usr/bin/env python3
"""Lists the items of a KLayout antenna report: rule, place and the values that the deck attached."""

import re
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit("usage: antenna_items.py REPORT.lyrdb")

root = ElementTree.parse(sys.argv[1]).getroot()
items = root.find("items")
if items is None:
    sys.exit(f"{sys.argv[1]}: no items section")

count = 0
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    for value in item.find("values") or []:
        text = value.text or ""
        points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
        if not points:
            print(f"{category}: {text}")
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        print(f"{category}: x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um {text[:120]}")
    count += 1
print(f"antenna probe: {count} items")
