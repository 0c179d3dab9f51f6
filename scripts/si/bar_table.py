#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

USAGE = "usage: bar_table.py CORNER/results.txt ... (the corner is the folder's name)"

CELLS = {"q1": "sg13g2_sdfrbpq_1/RESET_B", "q2": "sg13g2_sdfrbpq_2/RESET_B", "out1": "sg13g2_buf_1/A",
         "out2": "sg13g2_buf_2/A", "out4": "sg13g2_buf_4/A", "out8": "sg13g2_buf_8/A", "out16": "sg13g2_buf_16/A",
         "outd": "sg13g2_dlygate4sd3_1/A", "outd1": "sg13g2_dlygate4sd1_1/A",
         "outd2": "sg13g2_dlygate4sd2_1/A"}
WIDTHS = ["25p", "50p", "100p", "200p", "400p", "800p", "1.6n", "5n"]
LINE = re.compile(r"(flip|pass) (\S+)(?: clock (\d))? width (\S+) depth (none|\S+)(?: share (\S+))?$")
HOLD = re.compile(r"hold (\S+) pull (\S+) ohm (\S+)$")


def main(paths):
    if not paths:
        print(USAGE)
        return 2
    shares = defaultdict(dict)
    holding = defaultdict(dict)
    corners = []
    for path in paths:
        corner = Path(path).parent.name
        corners.append(corner)
        lines = Path(path).read_text().splitlines()
        for line in lines:
            match = LINE.match(line)
            hold = HOLD.match(line)
            if match:
                share = 2.0 if match.group(5) == "none" else float(match.group(6))
                key = (CELLS[match.group(2)], match.group(4))
                shares[key][corner] = min(shares[key].get(corner, 2.0), share)
            elif hold:
                entry = holding[hold.group(1)]
                entry[corner] = max(entry.get(corner, 0.0), float(hold.group(3)))
            else:
                print(f"ERROR {path}: unread line: {line}")
                return 2
    expected = len(CELLS) * len(WIDTHS)
    for corner in corners:
        found = sum(1 for values in shares.values() if corner in values)
        if found != expected:
            print(f"ERROR {corner}: {found} cell and width results, where {expected} were expected")
            return 2

    print("shallowest glitch, as a share of the supply, that flips a stored one (RESET_B) or that a")
    print("repeater passes on undiminished (A); the worse clock phase; '-' where none does")
    print(f"{'pin':28s} {'width':>6s} " + " ".join(f"{corner:>6s}" for corner in corners) + f" {'worst':>6s}")
    for cell in CELLS.values():
        for width in WIDTHS:
            values = [shares[(cell, width)][corner] for corner in corners]
            text = " ".join("     -" if value > 1 else f"{value:6.3f}" for value in values)
            worst = min(values)
            print(f"{cell:28s} {width:>6s} {text} {'     -' if worst > 1 else f'{worst:6.3f}'}")
    print()
    print("tie cells' holding resistance, ohm, the larger of a pull by 0.1 and by 0.3 of the supply")
    for cell, values in sorted(holding.items()):
        print(f"{cell:28s} " + " ".join(f"{corner} {values.get(corner, 0):7.0f}" for corner in corners))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
