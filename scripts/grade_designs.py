#!/usr/bin/env python3
"""Write the design descriptions of the 150 MHz grade from those of the 133 MHz grade.

usage: grade_designs.py [--check]

A 150 MHz copy differs from its source only in core_clk's period and target, 6.66 ns, so the
bench runs, plusargs and time limits stay those of the 133 MHz grade. With --check the script
writes nothing and fails if a committed copy differs from what it would write.
"""
import json
import sys

PERIOD_NS = 6.66
DESIGNS = [("design.json", "designs/tas_top_150.json"),
           ("designs/tas_sector.json", "designs/tas_sector_150.json")]


def graded(path):
    design = json.load(open(path))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_designs: {path} has {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] and not check:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    stale = []
    for source, target in DESIGNS:
        text = graded(source)
        if check:
            try:
                current = open(target).read()
            except OSError:
                current = None
            if current != text:
                stale.append(target)
        else:
            open(target, "w").write(text)
    if stale:
        print(f"grade_designs: {', '.join(stale)} differ from what the 133 MHz source gives; run make grade-designs")
        return 1
    print("grade_designs: " + ("copies match their sources" if check else "wrote " + ", ".join(entry[1] for entry in DESIGNS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
