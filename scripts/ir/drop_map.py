"""Drop map of one rail from the voltage file of make ir-drop, as a PNG.

Each pixel is a square of the die and shows the worst drop at any instance pin in it, from
dark blue (no drop) to red (the largest drop on the map). A scale bar along the bottom runs
from zero to that drop.

    python3 scripts/ir/drop_map.py NET.voltage.csv SUPPLY_V NET OUT.png [BIN_UM]
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 200)), (0.66, (240, 200, 40)), (1.0, (200, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0.0
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    voltages, supply, net, out = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    bin_um = float(sys.argv[5]) if len(sys.argv) == 6 else 10.0

    points = []
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            x, y, v = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            points.append((x, y, supply - v if net == "VDD" else v))
    if not points:
        sys.exit(f"{voltages}: no pin voltages")

    width = int(max(p[0] for p in points) / bin_um) + 1
    height = int(max(p[1] for p in points) / bin_um) + 1
    worst = max(p[2] for p in points)
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, row = int(x / bin_um), int(y / bin_um)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    bar = max(6, height // 25)
    rows = []
    for row in reversed(grid):
        rows.append([(0, 0, 0) if d is None else colour(d / worst if worst > 0 else 0.0) for d in row])
    for _ in range(bar):
        rows.append([colour(column / max(width - 1, 1)) for column in range(width)])
    write_png(out, width, height + bar, rows)
    print(f"{net}: worst drop {worst * 1e3:.2f} mV, {width} x {height} bins of {bin_um:g} um, {out}")


if __name__ == "__main__":
    main()
