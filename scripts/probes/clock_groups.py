#!/usr/bin/env python3
"""Group the clk arrivals that scripts/probes/clock_groups.tcl wrote, as the top's clock tree
script groups them: each engine (its pin plus the middle of the view's internal insertion), the
centre latches, the band's register tree, each clock gate's tree (the compare gates of a channel
together) and the test clock mux's tree. With --against, each group's middle is compared with
that of another run, less the register tree's difference, which shows how far an estimate puts
the groups from each other against the routed tree.

    clock_groups.py ARRIVALS VIEW [--against ARRIVALS] [--gates]
"""

import argparse
import re
import sys

# Nets of the trunk, the branches' own buffers, the delay cells and the tree builder's levels,
# which name no group
TRUNK = {"clk", "clk_trunk_0", "clk_trunk_1", "clk_tap", "clk_band_0", "clk_band_1"}


def internal_middle(view):
    text = open(view).read()
    pin = re.search(r'pin\("clk"\) \{(.*?)\n    \}', text, re.S)
    if not pin:
        sys.exit(f"{view}: no clk pin")
    delays = []
    for side in ("min", "max"):
        found = re.search(side + r'_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)', pin.group(1))
        if not found:
            sys.exit(f"{view}: no {side}_clock_tree_path on clk")
        delays.append(float(found.group(1)))
    return sum(delays) / 2.0


def groups(path, internal, gates):
    found = {}
    lines = 0
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: unparsed line")
        arrival, pin, nets = float(fields[0]), fields[1], fields[2].split(",")
        key = None
        for net in nets:
            if net in TRUNK or net.startswith("clknet_") or net.startswith("clk_pad_"):
                continue
            key = net
        if key is None:
            sys.exit(f"{path}:{number}: no group for {pin}")
        if key.startswith("clk_branch_"):
            key = "engine " + key[len("clk_branch_"):]
            arrival += internal
        elif ".g_entry" in key and not gates:
            key = key.split(".")[0] + " compare gates"
        found.setdefault(key, []).append(arrival)
        lines += 1
    if lines == 0:
        sys.exit(f"{path}: no arrivals")
    return {key: (min(v), max(v), len(v)) for key, v in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("view")
    parser.add_argument("--against")
    parser.add_argument("--gates", action="store_true", help="each compare gate a group")
    args = parser.parse_args()
    internal = internal_middle(args.view)
    these = groups(args.arrivals, internal, args.gates)
    other = groups(args.against, internal, args.gates) if args.against else None
    print(f"clk groups of {args.arrivals}, slow corner, late arrivals in ns")
    print(f"engines: pin plus {internal:.3f} ns, the middle of the view's internal insertion")
    header = f"{'group':42s} {'pins':>5s} {'min':>7s} {'max':>7s} {'middle':>7s}"
    if other:
        header += f" {'less other':>11s}"
        base = sum(these["clk_band_regs"][:2]) / 2 - sum(other["clk_band_regs"][:2]) / 2
    print(header)
    for key, (low, high, count) in sorted(these.items(), key=lambda item: -sum(item[1][:2])):
        line = f"{key:42s} {count:5d} {low:7.3f} {high:7.3f} {(low + high) / 2:7.3f}"
        if other:
            if key not in other:
                sys.exit(f"group {key} is not in {args.against}")
            line += f" {(low + high) / 2 - sum(other[key][:2]) / 2 - base:+11.3f}"
        print(line)
    lows = [v[0] for k, v in these.items() if not k.startswith("engine")]
    highs = [v[1] for k, v in these.items() if not k.startswith("engine")]
    print(f"top's own pins: {min(lows):.3f} to {max(highs):.3f} ns, spread {max(highs) - min(lows):.3f} ns")
    if other:
        spread = [sum(these[k][:2]) / 2 - sum(other[k][:2]) / 2 - base for k in these]
        print(f"middles less the other run's, register tree at 0: range {max(spread) - min(spread):.3f} ns")


if __name__ == "__main__":
    main()
