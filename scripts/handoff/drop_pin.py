#!/usr/bin/env python3
import re
import sys
from pathlib import Path

USAGE = """usage: drop_pin.py PIN VIEW OUTPUT
writes a copy of a LEF or Liberty view without the pin; exits 2 when the view has no such pin"""


def drop_liberty(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:text.rfind("\n", 0, start) + 1] + text[index + 1:].lstrip(" ").removeprefix("\n")
    return None


def drop_lef(text, pin):
    match = re.search(rf"^\s*PIN {re.escape(pin)}\s*\n.*?^\s*END {re.escape(pin)}\s*\n", text, re.S | re.M)
    return text[:match.start()] + text[match.end():] if match else None


def main():
    if len(sys.argv) != 4:
        print(USAGE)
        return 2
    pin, view, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if not view.is_file():
        print(f"ERROR {view} is missing")
        return 2
    drop = drop_lef if view.suffix == ".lef" else drop_liberty
    text = drop(view.read_text(), pin)
    if text is None:
        print(f"ERROR {view} has no pin {pin}")
        return 2
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
