#!/usr/bin/env python3
"""The markers of a run of one of the kit's KLayout DRC decks, by rule.

The run must have reached the deck's last line, given in its log, and its report must
declare every rule named on the command line, so that a deck that stopped early or left
a table out is not taken for a clean one."""

import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

USAGE = """usage: deck_report.py REPORT.lyrdb LOG FINISHED_REGEX RULE...
prints the markers of a deck's report by rule, with the first three places of each; exits 0
with none, 1 with any, and 2 when the report or log is missing or cannot be read, when the log
lacks the deck's last line, or when the report declares none of a rule named"""

PLACE = re.compile(r"\(?(-?[\d.]+),(-?[\d.]+)[;)]")


def stop(message):
    print(f"DECK REPORT FAIL: cannot run: {message}")
    return 2


def place(item):
    """The first point of a marker, in microns, or None for a value of no known shape."""
    for value in item.iter("value"):
        found = PLACE.search(value.text or "")
        if found:
            return f"({float(found[1]):.3f}, {float(found[2]):.3f})"
    return None


def main(argv):
    if len(argv) < 5:
        print(USAGE)
        return 2
    report, log, finished, rules = Path(argv[1]), Path(argv[2]), argv[3], argv[4:]
    try:
        log_text = log.read_text(errors="replace")
    except OSError as error:
        return stop(f"{log}: {error.strerror}")
    if not re.search(finished, log_text, re.M):
        return stop(f"{log} lacks the deck's last line /{finished}/")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return stop(f"{report}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        return stop(f"{report} is not a report database")
    declared = {(category.findtext("name") or "").strip("'") for category in root.find("categories").iter("category")}
    missing = [rule for rule in rules if rule not in declared]
    if missing:
        return stop(f"{report} declares no rule {', '.join(missing)}")

    markers = Counter()
    places = defaultdict(list)
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            return stop(f"{report} holds a marker of no rule")
        markers[rule] += 1
        spot = place(item)
        if spot is None:
            return stop(f"{report} holds a marker of {rule} at no place that can be read")
        if len(places[rule]) < 3:
            places[rule].append(spot)
    print(f"{report}: {len(declared)} rules, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count} at {'; '.join(places[rule])}")
    print(f"DECK REPORT {'FAIL' if markers else 'PASS'}: {report.name}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
