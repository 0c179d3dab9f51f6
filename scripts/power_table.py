#!/usr/bin/env python3
"""Power of both levels by group, from whole sign-off runs.

usage: power_table.py LABEL SECTOR_REPORT TOP_REPORT [LABEL SECTOR_REPORT TOP_REPORT ...]

Each report is a run's report.json. The top's macro power holds its four sectors, so the
top's own SRAMs are its macro power less four sectors. The script stops on a missing
report or figure, and on a top whose macro power is less than its sectors'.
"""
import json
import sys

SECTORS = 4
GROUPS = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("logic", "combinational_power_mw"), ("SRAMs", "macro_power_mw")]


def figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"power_table: {path}: {error}")
    found = report.get("figures", {})
    missing = [key for _, key in GROUPS + [("total", "power_mw")] if key not in found]
    if missing:
        raise SystemExit(f"power_table: {path} lacks {', '.join(missing)}")
    return {key: float(found[key]) for _, key in GROUPS + [("total", "power_mw")]}, report.get("figures", {})


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    columns = []
    for at in range(0, len(arguments), 3):
        label, sector_path, top_path = arguments[at:at + 3]
        sector, _ = figures(sector_path)
        top, _ = figures(top_path)
        own_srams = top["macro_power_mw"] - SECTORS * sector["power_mw"]
        if own_srams < 0:
            raise SystemExit(f"power_table: the top's macro power in {top_path} is less than {SECTORS} sectors")
        column = {}
        for name, key in GROUPS:
            column[("sector", name)] = sector[key]
            column[("top", name)] = own_srams if key == "macro_power_mw" else top[key]
        column[("sector", "total")] = sector["power_mw"]
        column[("top", "total")] = top["power_mw"] - SECTORS * sector["power_mw"]
        column[("chip", "total")] = top["power_mw"]
        columns.append((label, column))
    rows = [(level, name) for level in ("sector", "top") for name, _ in GROUPS + [("total", None)]]
    rows.append(("chip", "total"))
    width = max(12, max(len(label) for label, _ in columns))
    print(f"{'level':8}  {'group':10}  " + "  ".join(f"{label:>{width}}" for label, _ in columns))
    for level, name in rows:
        shown = "each sector" if level == "sector" and name == "total" else name
        print(f"{level:8}  {shown:10}  " + "  ".join(f"{column[(level, name)]:{width}.2f}" for _, column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
