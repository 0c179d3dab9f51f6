#!/usr/bin/env python3
import json
import sys

# SHARES
# The drops of the top grid and of a sector's own grid add at a sector's cells.
LIMITS = {"sector": 2.0, "top": 1.0}
TOTAL_LIMIT = 3.0


def drop(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  {level}: cannot read {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL  {level}: {path} has no ir_drop_pct figure")
    return float(value)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_split.py SECTOR_REPORT TOP_REPORT")
    drops = {"sector": drop("sector", sys.argv[1]), "top": drop("top", sys.argv[2])}
    failed = 0
    for level, limit in LIMITS.items():
        verdict = "PASS" if drops[level] <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {level} static IR drop {drops[level]:.3f}% of the supply, at most {limit}%")
    total = sum(drops.values())
    verdict = "PASS" if total <= TOTAL_LIMIT else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  sector and top together {total:.3f}%, at most {TOTAL_LIMIT}%")
    print(f"{3 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
