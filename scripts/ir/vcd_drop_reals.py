#!/usr/bin/env python3
"""Copies a VCD without its real variables, for OpenSTA's read_vcd.

The bench's memory models keep the time of the test enable's last rise in a realtime variable,
and Verilator dumps it as a real. OpenSTA's read_vcd stops with the message "stoll" on a real
value change whose identifier code begins with '#', as Verilator may give it ("r13387.492 #f6"
in run R17's dump; without that one line the dump is read, and R14's dump, whose real
identifiers all begin otherwise, was read). Reals are bench bookkeeping, never a net of the
netlist, so every one is left out of the copy: its declaration and its value changes.
Every other line is copied unchanged. A line that is neither a known header line nor a known
value change stops the copy with an error, and so does an identifier that is declared both as a
real and as a wire.

Usage: vcd_drop_reals.py IN.vcd OUT.vcd
"""

import re
import sys

VAR = re.compile(r"^\s*\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+.*\$end\s*$")
HEADER = re.compile(r"^\s*\$(version|date|timescale|scope|upscope|comment|enddefinitions)\b.*$")
SCALAR = re.compile(r"^[01xzXZ](\S+)$")
VECTOR = re.compile(r"^[bB][01xzXZ]+ (\S+)$")
REAL = re.compile(r"^[rR]\S+ (\S+)$")
TIME = re.compile(r"^#\d+$")
COMMAND = re.compile(r"^\$(dumpvars|dumpall|dumpon|dumpoff|end)\s*$")


def fail(path, number, line, why):
    sys.exit(f"vcd_drop_reals: {path} line {number}: {why}: {line.rstrip()[:120]!r}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    reals = set()
    wires = set()
    dropped_vars = 0
    dropped_values = 0
    copied_values = 0
    in_header = True
    with open(source) as stream, open(target, "w") as out:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if in_header:
                match = VAR.match(text)
                if match:
                    kind, _, ident = match.groups()
                    if kind == "real":
                        reals.add(ident)
                        dropped_vars += 1
                        continue
                    wires.add(ident)
                    out.write(line)
                    continue
                if HEADER.match(text):
                    if text.strip().startswith("$enddefinitions"):
                        in_header = False
                        both = reals & wires
                        if both:
                            fail(source, number, text, f"identifiers both real and wire: {sorted(both)[:5]}")
                    out.write(line)
                    continue
                if text.strip() in ("", "$end") or not text.strip().startswith("$"):
                    # Continuation lines of $version, $date or $comment blocks
                    out.write(line)
                    continue
                fail(source, number, text, "unknown header line")
            match = REAL.match(text)
            if match:
                if match.group(1) not in reals:
                    fail(source, number, text, "real value of an undeclared real")
                dropped_values += 1
                continue
            match = SCALAR.match(text) or VECTOR.match(text)
            if match:
                if match.group(1) in reals:
                    fail(source, number, text, "bit value of a real")
                copied_values += 1
                out.write(line)
                continue
            if TIME.match(text) or COMMAND.match(text) or text == "":
                out.write(line)
                continue
            fail(source, number, text, "unknown value line")
    if in_header:
        sys.exit(f"vcd_drop_reals: {source} has no $enddefinitions")
    print(f"vcd_drop_reals: {target}: dropped {dropped_vars} real variables and {dropped_values} of "
          f"their value changes, copied {copied_values} value changes")


if __name__ == "__main__":
    main()
