#!/usr/bin/env python3
"""Probe of the own deck signoff/rules/tm2_wide_space.drc (flow/checks.mk, target topmetal2-probe).

  topmetal2_probe.py write OUT.gds       a small GDS, cell topmetal2_probe, TopMetal2 (134/0)
  topmetal2_probe.py judge REPORT.lyrdb  the deck's report on it: exit 0 only if the deck marked
                                         the two breaking pairs and nothing else

The groups, in um, each 200 um long:
  bad     y 0 to 26:    two lines 12 um wide, 2 um apart                      must be marked
  mixed   y 50 to 65:   a line 12 um wide and one 3 um wide, 3 um apart         must be marked
  ring    y 100 to 126: the top's south ring bars, 10.5 um wide and 5 um apart,
                        with a pair of taps 12 um deep and 20 um long, 2 um apart  no marker
  wide    y 200 to 229: two lines 12 um wide, 5 um apart                        no marker
  narrow  y 300 to 308: two lines 3 um wide, 2 um apart                         no marker
The write mode needs the klayout Python module.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# Marker spans in y (um) that the deck must report, one item each
EXPECTED = {"bad": (12.0, 14.0), "mixed": (62.0, 65.0)}


def write(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("topmetal2_probe")
    metal = layout.layer(134, 0)
    boxes = [
        (0, 0, 200, 12), (0, 14, 200, 26),                          # bad
        (0, 50, 200, 62), (0, 65, 200, 68),                         # mixed
        (0, 100, 200, 110.5), (0, 115.5, 200, 126),                 # ring
        (90, 100, 110, 112), (90, 114, 110, 126),                   # ring taps
        (0, 200, 200, 212), (0, 217, 200, 229),                     # wide
        (0, 300, 200, 303), (0, 305, 200, 308),                     # narrow
    ]
    for box in boxes:
        cell.shapes(metal).insert(db.DBox(*box))
    layout.write(path)
    return 0


def judge(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"TOPMETAL2 PROBE FAIL: {path} cannot be read: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"TOPMETAL2 PROBE FAIL: {path} has no items section")
        return 1
    found = {name: 0 for name in EXPECTED}
    unexpected = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        points = []
        for value in item.find("values") or []:
            points += [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", value.text or "")]
        ys = (round(min(y for _, y in points), 2), round(max(y for _, y in points), 2)) if points else None
        print(f"item {rule} y {ys}")
        name = next((name for name, span in EXPECTED.items() if ys and abs(ys[0] - span[0]) < 0.01
                     and abs(ys[1] - span[1]) < 0.01), None)
        if rule == "TM2.bR" and name:
            found[name] += 1
        else:
            unexpected.append(f"{rule} y {ys}")
    missed = [name for name, count in found.items() if count != 1]
    ok = not missed and not unexpected
    print(f"TOPMETAL2 PROBE {'PASS' if ok else 'FAIL'}: marked {found}, unexpected {unexpected}")
    return 0 if ok else 1


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "judge"):
        sys.exit(__doc__)
    sys.exit(write(sys.argv[2]) if sys.argv[1] == "write" else judge(sys.argv[2]))
