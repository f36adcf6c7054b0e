"""Digest of a routed top's base layers, the start that a metal-only change must keep.

It covers each instance's master, place and orientation (in 256 buckets by name, with a count
of each master), every pin's layer and shape, and every GDS layer that is not a metal or a
via, shape by shape through the cell hierarchy. Metal and via layers (Metal1 to TopMetal2 and
their cuts, every datatype) and the routing in the database are not covered, since a
metal-only change may alter them.
"""

import argparse
import collections
import hashlib
import sys

import klayout.db as db

# IHP SG13G2 metal and via layer numbers
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def cell_lines(instance_list):
    instances = []
    pins = []
    with open(instance_list) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "instance":
                instances.append(fields[1:])
            elif fields[0] == "pin":
                pins.append(" ".join(fields))
            else:
                sys.exit(f"base_digest: unread line in {instance_list}: {line.strip()}")
    if not instances:
        sys.exit(f"base_digest: no instance in {instance_list}")

    out = [f"instances {len(instances)}"]
    masters = collections.Counter(fields[1] for fields in instances)
    out += [f"master {name} {count}" for name, count in sorted(masters.items())]
    buckets = collections.defaultdict(list)
    for fields in instances:
        key = hashlib.sha1(fields[0].encode()).hexdigest()[:2]
        buckets[key].append(" ".join(fields))
    for key in sorted(buckets):
        out.append(f"bucket {key} {len(buckets[key])} {sha(sorted(buckets[key]))}")
    out += sorted(pins)
    return out


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    return f"polygon {shape.polygon}"


def layer_lines(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"base_digest: no cell {top_name} in {gds}")
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    cells.sort(key=lambda cell: cell.name)

    out = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in METAL_LAYERS:
            continue
        lines = []
        count = 0
        for cell in cells:
            if cell.bbox_per_layer(layer_index).empty():
                continue
            shapes = sorted(shape_text(shape) for shape in cell.shapes(layer_index).each())
            placed = sorted(
                f"inst {instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb} {instance.a} {instance.b}"
                for instance in cell.each_inst()
                if not instance.cell.bbox_per_layer(layer_index).empty()
            )
            count += len(shapes)
            lines += [f"cell {cell.name}"] + shapes + placed
        out.append((info.layer, info.datatype, f"layer {info.layer}/{info.datatype} {count} {sha(lines)}"))
    if not out:
        sys.exit(f"base_digest: no base layer in {gds}")
    return [line for _, _, line in sorted(out)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        f"# {args.title}",
        "# Written by scripts/eco/base_digest.py (make base-digest). Covers instances (master, place,",
        "# orientation), pins and every non-metal GDS layer; not the metal and via layers.",
    ]
    lines += cell_lines(args.instances)
    lines += layer_lines(args.gds, args.top)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
