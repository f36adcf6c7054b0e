"""Excerpt of one level's sign-off run from a console log, notes left out.

    python3 scripts/signoff_excerpt.py LOG LEVEL BUILD_DIR HEADER [partial] > runs/signoff/NAME.txt

The lines from the run's first line to its SIGNOFF verdict are kept, less the indented notes,
with BUILD_DIR written as build/. HEADER is the excerpt's first paragraph. With partial, a run
that has not ended yet is kept up to its last line.
"""
import sys


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "partial"):
        sys.exit(__doc__)
    log, level, build, header = sys.argv[1:5]
    partial = len(sys.argv) == 6
    lines = open(log).read().split("\n")
    starts = [i for i, line in enumerate(lines) if line.startswith("signoff ") and f": {level} (" in line]
    ends = [i for i, line in enumerate(lines) if line.startswith("SIGNOFF ") and (f" {level} " in line or f" {level}:" in line)]
    if not starts:
        sys.exit(f"{log}: no sign-off run of {level}")
    if not ends or ends[-1] < starts[-1]:
        if not partial:
            sys.exit(f"{log}: no whole sign-off run of {level}")
        last = len(lines) - 1
    else:
        last = ends[-1]
    kept = [line.replace(build.rstrip("/") + "/", "build/") for line in lines[starts[-1]:last + 1]
            if line and not line.startswith("        note:")]
    print(header.strip() + "\n")
    print("\n".join(kept))


if __name__ == "__main__":
    main()
