#!/usr/bin/env python3
"""Flat timing against the design review's margins (doc/design_review.rst, finding P5).

Reads the FIGURES lines that scripts/flat_timing/flat_timing.tcl writes, one for each mode and
corner, and holds them to the margins that release 1.2 set and release 1.6 met: clock skew at
most 0.575 ns at the slow corner, and the smallest flat hold at least +0.028 ns in every session.
The requirements' own limits (skew 0.7 ns, hold above zero) are flat_timing.tcl's.

A session without a FIGURES line, a second line for one session, or a line that does not parse
is a miss. Prints one line per miss and FLAT MARGINS PASS or FLAT MARGINS FAIL; exits 1 on FAIL.

    margins.py REPORT [--modes func,shift,capture,bist] [--corners slow,fast]
"""
import argparse
import re
import sys

SKEW_BAR_NS = 0.575  # slow corner, every mode
HOLD_BAR_NS = 0.028  # every mode and corner

FIGURES = re.compile(
    r"^FIGURES\s+(\S+)\s+(\S+)\s+setup\s+(-?\d+\.\d+)\s+hold\s+(-?\d+\.\d+)\s+"
    r"clk insertion\s+(-?\d+\.\d+)\s+to\s+(-?\d+\.\d+)\s+skew\s+(-?\d+\.\d+)\s*$")


def judge(lines, modes, corners):
    misses = []
    seen = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("FIGURES"):
            continue
        match = FIGURES.match(line.rstrip("\n"))
        if not match:
            misses.append(f"line {number}: FIGURES line does not parse: {line.strip()}")
            continue
        mode, corner = match.group(1), match.group(2)
        hold, skew = float(match.group(4)), float(match.group(7))
        if (mode, corner) in seen:
            misses.append(f"line {number}: second FIGURES line for {mode} {corner}")
        seen[(mode, corner)] = (hold, skew)
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in seen:
                misses.append(f"{mode} {corner}: no FIGURES line")
                continue
            hold, skew = seen[(mode, corner)]
            if corner == "slow" and skew > SKEW_BAR_NS:
                misses.append(f"{mode} {corner}: skew {skew:.3f} ns over the margin of {SKEW_BAR_NS:.3f} ns")
            if hold < HOLD_BAR_NS:
                misses.append(f"{mode} {corner}: hold {hold:+.3f} ns under the margin of +{HOLD_BAR_NS:.3f} ns")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--modes", default="func,shift,capture,bist")
    parser.add_argument("--corners", default="slow,fast")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            lines = stream.readlines()
    except OSError as error:
        print(f"MISS: {error}")
        print("FLAT MARGINS FAIL")
        return 1
    misses = judge(lines, args.modes.split(","), args.corners.split(","))
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"margins: skew at most {SKEW_BAR_NS:.3f} ns at slow, hold at least +{HOLD_BAR_NS:.3f} ns")
    print("FLAT MARGINS FAIL" if misses else "FLAT MARGINS PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
