#!/usr/bin/env python3
"""The kit's two DRC decks whole, density aside, on windows cut from a GDS.

Each window is a square cut around a point, flattened with every cell below it, so that
the rules see the shapes of a block and of its parent together. A cut clips shapes, and
the decks flag the clipped ends, so a marker counts only where it lies wholly more than
MARGIN inside each side of the window that a cut made; where the window reaches the edge
of the layout, that side counts whole.

usage: deck_windows.py GDS TOP OUT HALF MARGIN CORES POINT [POINT ...]
where a POINT is X,Y in microns, or blocks:DEF:LEF:MASTER for nine points of each placement of
MASTER in DEF (its corners, the middles of its sides and its center), where the block's
shapes and its parent's meet; exits 0 with no counted marker, 1 with any, and 2 when a window can't be cut, a deck run
fails or writes no report, or a marker can't be read."""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

RUNNER = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def stop(message):
    print(f"DECK WINDOWS FAIL: cannot run: {message}")
    sys.exit(2)


def cut(layout, top, box, path):
    """Writes the part of top inside box, flat, as the cell 'window'."""
    index = layout.clip(top.cell_index(), box)
    window = layout.cell(index)
    window.flatten(-1, True)
    window.name = "window"
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    layout.write(str(path), options)
    layout.delete_cell(index)


def markers(report):
    """(rule, [points]) of each marker in a report, in microns."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"{report}: {error}")
    items = root.find("items")
    if items is None:
        stop(f"{report} has no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        points = []
        for value in item.iter("value"):
            text = (value.text or "").split(":", 1)[-1]
            numbers = [float(number) for number in NUMBER.findall(text)]
            points += list(zip(numbers[0::2], numbers[1::2]))
        if not rule or not points:
            stop(f"{report} holds a marker that can't be read")
        yield rule, points


def block_points(spec):
    """The nine points of each placement of a block: blocks:DEF:LEF:MASTER."""
    try:
        _, def_path, lef_path, master = spec.split(":")
        design, lef = Path(def_path).read_text(), Path(lef_path).read_text()
    except (ValueError, OSError) as error:
        stop(f"{spec}: {error}")
    size = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
    places = re.findall(rf"- \S+ {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", design)
    if not size or not units or not places:
        stop(f"{spec}: no size, units or placement of {master} found")
    width, height, dbu = float(size[1]), float(size[2]), float(units[1])
    points = []
    for x, y in places:
        x, y = int(x) / dbu, int(y) / dbu
        points += [(x + i * width / 2, y + j * height / 2) for j in range(3) for i in range(3)]
    return points


def main(argv):
    if len(argv) < 8:
        print(__doc__)
        return 2
    gds, top_name, out = argv[1], argv[2], Path(argv[3])
    half, margin, cores = float(argv[4]), float(argv[5]), int(argv[6])
    points = []
    for spec in argv[7:]:
        if spec.startswith("blocks:"):
            points += block_points(spec)
            continue
        try:
            point = tuple(float(value) for value in spec.split(","))
        except ValueError:
            point = ()
        if len(point) != 2:
            stop(f"{spec} is not X,Y")
        points.append(point)
    if not os.environ.get("PDK_ROOT"):
        stop("PDK_ROOT is not set")
    runner = Path(os.environ["PDK_ROOT"]) / RUNNER
    if not runner.is_file():
        stop(f"the kit's runner {runner} is missing")
    if not Path(gds).is_file():
        stop(f"{gds} is missing")
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top_name):
        stop(f"{gds} has no cell {top_name}")
    top = layout.cell(top_name)
    extent = top.dbbox()
    out.mkdir(parents=True, exist_ok=True)

    counted_total = 0
    for number, (x, y) in enumerate(points):
        name = f"w{number:02d}"
        box = db.DBox(x - half, y - half, x + half, y + half)
        path = out / f"{name}.gds"
        cut(layout, top, box.to_itype(layout.dbu), path)
        run_dir = out / name
        run = subprocess.run([sys.executable, str(runner), f"--path={path.resolve()}", "--topcell=window",
                              f"--run_dir={run_dir.resolve()}", f"--mp={cores}", "--no_density"],
                             capture_output=True, text=True)
        (out / f"{name}.log").write_text(run.stdout + run.stderr)
        if run.returncode not in (0, 1):
            stop(f"the decks ended with status {run.returncode} on {name}; see {out / name}.log")
        reports = sorted(run_dir.glob("*_full.lyrdb"))
        if len(reports) != 1:
            stop(f"the decks wrote no merged report for {name}")
        # The counted area: each side shrinks by the margin where a cut made it.
        left = box.left + margin if box.left > extent.left else -1e12
        bottom = box.bottom + margin if box.bottom > extent.bottom else -1e12
        right = box.right - margin if box.right < extent.right else 1e12
        top_side = box.top - margin if box.top < extent.top else 1e12
        counted, clipped = Counter(), 0
        for rule, spots in markers(reports[0]):
            xs, ys = [spot[0] for spot in spots], [spot[1] for spot in spots]
            if min(xs) > left and max(xs) < right and min(ys) > bottom and max(ys) < top_side:
                counted[rule] += 1
            else:
                clipped += 1
        counted_total += sum(counted.values())
        found = ", ".join(f"{rule} {count}" for rule, count in sorted(counted.items())) or "none"
        print(f"{name} around ({x:.3f}, {y:.3f}): counted {found}; {clipped} at the cut")
    print(f"DECK WINDOWS {'FAIL' if counted_total else 'PASS'}: {len(points)} windows of {2 * half:g} um, "
          f"{counted_total} markers counted")
    return 1 if counted_total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
