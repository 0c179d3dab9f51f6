#!/usr/bin/env python3
"""Local density windows that the kit's density deck flags, held to their limits over
the part of each window that lies inside the outline, as the deck's own report gives it."""

import re
import sys
import xml.etree.ElementTree as ElementTree

FIELDS = {
    "area": re.compile(r"window_area_um2\s*: ([\d.]+)$"),
    "ratio": re.compile(r"ratio_percent\s*: ([\d.]+)$"),
    "limit": re.compile(r"limit_percent\s*: ([\d.]+) \((min|max)\)$"),
    "box": re.compile(r"window_bbox_um\s*: (.*)$"),
}


def stop(message):
    print(f"ERROR {message}")
    print("DENSITY WINDOWS FAIL: cannot run")
    sys.exit(2)


def main(argv):
    if len(argv) != 2:
        stop("usage: density_windows.py density.lyrdb")
    try:
        root = ElementTree.parse(argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(str(error))
    items = root.find("items")
    if items is None:
        stop(f"{argv[1]} has no items section")

    failed = 0
    checked = 0
    others = 0
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        texts = [value[len("text: '"):-1] for value in values if value.startswith("text: '")]
        found = {}
        for text in texts:
            for name, pattern in FIELDS.items():
                match = pattern.match(text)
                if match:
                    found[name] = match.groups()
        if "Local Density Window Violation" not in texts:
            print(f"FAIL  {rule}: a marker that is no local window, such as a global density miss")
            others += 1
            continue
        if set(found) != set(FIELDS):
            stop(f"a {rule} window without {', '.join(sorted(set(FIELDS) - set(found)))}")
        area = float(found["area"][0])
        ratio = float(found["ratio"][0])
        limit, mode = float(found["limit"][0]), found["limit"][1]
        meets = ratio >= limit if mode == "min" else ratio <= limit
        checked += 1
        verdict = "pass" if meets else "FAIL"
        print(f"{verdict:5s} {rule:8s} {found['box'][0]}  {area:10.0f} um2 inside  {ratio:6.2f}% ({mode} {limit:.2f}%)")
        if not meets:
            failed += 1
    if failed or others:
        print(f"DENSITY WINDOWS FAIL: {failed} of {checked} windows miss their limit inside the outline, "
              f"{others} other markers")
        return 1
    print(f"DENSITY WINDOWS PASS: {checked} flagged windows meet their limits inside the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
