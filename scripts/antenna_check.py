#!/usr/bin/env python3
"""Judges the report of the driver-aware antenna deck (flow/checks.mk, target antenna-check).

Every item of the report is a miss, except an item of a cumulative metal rule (Ant.b_<metal>)
whose cumulative ratio is at most --stand: those stand, and are listed. Items are grouped by gate
polygon, with the first metal over the limit and the worst ratio. A report that cannot be read, an
item without its ratio or a category that is not known fails the check.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck's cumulative value for each metal and via rule
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
ORDER = list(CUMULATIVE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stand", type=float, required=True, help="highest metal ratio that stands")
    parser.add_argument("report", help="KLayout report database (.lyrdb)")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"ANTENNA CHECK FAIL: {args.report} cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"ANTENNA CHECK FAIL: {args.report} has no categories or no items section")
    if not any((c.findtext("name") or "").startswith("Ant.b_") for c in categories.iter("category")):
        sys.exit(f"ANTENNA CHECK FAIL: {args.report} lists no Ant.b rule, so the deck did not run to its end")

    gates = {}
    problems = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        polygon = None
        values = {}
        for value in item.find("values") or []:
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                problems.append(f"{category}: unparsed value {text!r}")
        rule = re.fullmatch(r"Ant\.([a-i])(?:_(\w+))?", category)
        if not rule:
            problems.append(f"unknown category {category!r}")
            continue
        kind, layer = rule.groups()
        key = (cell, polygon)
        gate = gates.setdefault(key, {"rules": [], "worst": None, "first": None, "metal_only": True})
        gate["rules"].append(category)
        if kind != "b":
            gate["metal_only"] = False
            continue
        if layer not in CUMULATIVE or CUMULATIVE[layer] not in values:
            problems.append(f"{category} at {polygon}: no cumulative ratio")
            gate["metal_only"] = False
            continue
        ratio = values[CUMULATIVE[layer]]
        if gate["worst"] is None or ratio > gate["worst"]:
            gate["worst"] = ratio
        if gate["first"] is None or ORDER.index(layer) < ORDER.index(gate["first"][0]):
            gate["first"] = (layer, ratio)

    misses = 0
    standing = 0
    for (cell, polygon), gate in sorted(gates.items(), key=lambda entry: -(entry[1]["worst"] or 1e9)):
        points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", polygon or "")]
        place = (f"x {min(p[0] for p in points):.1f} to {max(p[0] for p in points):.1f}, "
                 f"y {min(p[1] for p in points):.1f} to {max(p[1] for p in points):.1f} um") if points else "no polygon"
        stands = gate["metal_only"] and gate["worst"] is not None and gate["worst"] <= args.stand
        verdict = "stands" if stands else "MISS"
        first = f", first over at {gate['first'][0]} ({gate['first'][1]:.1f})" if gate["first"] else ""
        worst = f"{gate['worst']:.1f}" if gate["worst"] is not None else "-"
        print(f"{verdict}: gate in {cell} at {place}: worst ratio {worst}{first}; rules {' '.join(gate['rules'])}")
        if stands:
            standing += 1
        else:
            misses += 1
    for problem in problems:
        print(f"MISS: {problem}")
    misses += len(problems)
    print(f"antenna check: {len(gates)} gates listed, {standing} stand (ratio up to {args.stand:g}), {misses} misses")
    print("ANTENNA CHECK " + ("PASS" if misses == 0 else "FAIL"))
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
