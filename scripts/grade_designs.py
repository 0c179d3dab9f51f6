#!/usr/bin/env python3
"""Write the design descriptions of the 150 MHz grade and of release 1.4 from those of the
133 MHz grade.

usage: grade_designs.py [--check]

A 150 MHz copy differs from its source only in core_clk's period and target, 6.66 ns, so the
bench runs, plusargs and time limits stay those of the 133 MHz grade. Release 1.4's copies
read the RTL, bench, cases and model from the patched sources under build/release_1_4/src.
With --check the script writes nothing and fails if a committed copy differs from what it
would write.
"""
import json
import sys

PERIOD_NS = 6.66
PATCHED = "build/release_1_4/src/"
DESIGNS = [("design.json", "designs/tas_top_150.json", False, True),
           ("designs/tas_sector.json", "designs/tas_sector_150.json", False, True),
           ("design.json", "eco/design.json", True, False),
           ("design.json", "eco/design_150.json", True, True)]


def patched(path):
    for folder in ("rtl/", "tb/", "model/", "tests/"):
        if path.startswith(folder):
            return PATCHED + path
    raise SystemExit(f"grade_designs: no patched copy of {path}")


def graded(path, release, fast):
    design = json.load(open(path))
    if release:
        design["files"] = [patched(name) for name in design["files"]]
        design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
        design["bench"]["data"] = [patched(name) for name in design["bench"]["data"]]
        design["model"] = patched(design["model"])
    if not fast:
        return json.dumps(design, indent=2) + "\n"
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
    for source, target, release, fast in DESIGNS:
        text = graded(source, release, fast)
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
