#!/usr/bin/env python3
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

USAGE = """usage: antenna_report.py REPORT.lyrdb
prints the markers of an antenna deck's report by rule; exits 0 with none, 1 with any and 2 when
the report is missing or cannot be read"""


def main():
    if len(sys.argv) != 2:
        print(USAGE)
        return 2
    path = Path(sys.argv[1])
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA REPORT FAIL: cannot read {path}: {error}")
        return 2
    if root.tag != "report-database" or root.find("categories") is None:
        print(f"ANTENNA REPORT FAIL: {path} is not a report database")
        return 2
    rules = [category.findtext("name") for category in root.find("categories").iter("category")]
    markers = Counter()
    for item in root.iter("item"):
        markers[item.findtext("category", "").strip("'")] += 1
    print(f"{len(rules)} rules, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
