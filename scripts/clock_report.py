#!/usr/bin/env python3
import fnmatch
import statistics
import sys
from pathlib import Path

USAGE = """usage: clock_report.py SLOW_ARRIVALS FAST_ARRIVALS CELLS
exits 0 when every clock and hold-buffer limit and the skew aim are met, 1 when one is missed and 2 when an
input is missing, empty or cannot be read"""

INSERTION_LIMIT = 5.1     # ns, latest late arrival at the slow corner
SKEW_LIMIT = 0.8          # ns, spread of the late arrivals at the slow corner
SKEW_AIM = 0.70           # ns, release 1.2's aim, with 0.1 ns of the limit in hand
HOLD_SHARE_LIMIT = {"top": 10.0, "sector": 8.0}   # % of the level's cell area
LEVELS = ["top", "u_sector0", "u_sector1", "u_sector2", "u_sector3"]
# Two clock pins on each SRAM: ten macros at the top and two in each sector.
SRAM_PINS = {"top": 20, "sector": 4}
# Hold repair names its buffers holdN, which the timing session flags. Delay cells are kept
# from every other step, so each one was placed by hold repair too, whatever its name.
DELAY_CELLS = "sg13g2_dlygate*"


class CannotRun(Exception):
    pass


def read_tsv(path, header):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise CannotRun(f"{path} does not start with the columns {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        raise CannotRun(f"{path} is empty")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


def read_arrivals(path, corner):
    pins = []
    for line, row in read_tsv(path, ["corner", "level", "kind", "pin", "early_ns", "late_ns"]):
        where = f"{path}:{line}"
        if row["corner"] != corner or row["level"] not in LEVELS or row["kind"] not in ("flop", "sram"):
            raise CannotRun(f"{where}: not a {corner} flop or SRAM pin of a known level")
        pins.append({"level": row["level"], "kind": row["kind"], "pin": row["pin"],
                     "early": number(row["early_ns"], where), "late": number(row["late_ns"], where)})
    for level in LEVELS:
        for kind in ("flop", "sram"):
            if not any(pin["level"] == level and pin["kind"] == kind for pin in pins):
                raise CannotRun(f"{path} has no {kind} of {level}")
    return pins


def read_cells(path):
    area = {level: {"cell": 0.0, "named": 0.0, "delay": 0.0, "named_count": 0, "delay_count": 0} for level in LEVELS}
    for line, row in read_tsv(path, ["level", "master", "class", "hold_name", "instances", "area_um2"]):
        where = f"{path}:{line}"
        if row["level"] not in LEVELS or row["class"] not in ("cell", "macro", "physical") \
                or row["hold_name"] not in ("0", "1") or not row["instances"].isdigit():
            raise CannotRun(f"{where}: cannot read the level, class, hold flag or count")
        if row["class"] != "cell":
            continue
        totals = area[row["level"]]
        size = number(row["area_um2"], where)
        totals["cell"] += size
        if row["hold_name"] == "1":
            totals["named"] += size
            totals["named_count"] += int(row["instances"])
        elif fnmatch.fnmatchcase(row["master"], DELAY_CELLS):
            totals["delay"] += size
            totals["delay_count"] += int(row["instances"])
    for level, totals in area.items():
        if not totals["cell"]:
            raise CannotRun(f"{path} has no cells of {level}")
    return area


def pair_corners(slow, fast):
    """Both corners' arrivals at each pin, which must be the same pins at both."""
    fast_pins = {pin["pin"]: pin for pin in fast}
    if len(fast_pins) != len(fast):
        raise CannotRun("a clock pin is listed twice at the fast corner")
    pairs = []
    for pin in slow:
        other = fast_pins.pop(pin["pin"], None)
        if other is None:
            raise CannotRun(f"{pin['pin']} has no arrival at the fast corner")
        if (other["level"], other["kind"]) != (pin["level"], pin["kind"]):
            raise CannotRun(f"{pin['pin']} is a {pin['kind']} of {pin['level']} at the slow corner only")
        pairs.append((pin, other))
    if fast_pins:
        raise CannotRun(f"{len(fast_pins)} pins are found at the fast corner only, such as {min(fast_pins)}")
    return sorted(pairs, key=lambda pair: (LEVELS.index(pair[0]["level"]), pair[0]["kind"], pair[0]["pin"]))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        print(USAGE)
        return 2
    try:
        corners = {"slow": read_arrivals(sys.argv[1], "slow"), "fast": read_arrivals(sys.argv[2], "fast")}
        area = read_cells(sys.argv[3])
        pairs = pair_corners(corners["slow"], corners["fast"])
    except CannotRun as error:
        print(f"ERROR {error}")
        print("CLOCK REPORT FAIL: cannot run")
        return 2

    print("core_clk arrival from the clock port, late, with the 5% derate (ns)")
    rows = []
    figures = {}
    for corner, pins in corners.items():
        earliest = min(pins, key=lambda pin: pin["late"])
        latest = max(pins, key=lambda pin: pin["late"])
        figures[corner] = (latest["late"], latest["late"] - earliest["late"])
        rows.append([corner, len(pins), f"{earliest['late']:.3f}", earliest["pin"], f"{latest['late']:.3f}", latest["pin"],
                     f"{latest['late'] - earliest['late']:.3f}"])
    print(table(["corner", "pins", "earliest", "earliest pin", "latest", "latest pin", "flat skew"], rows))

    print("\nArrival by group, late (ns)")
    rows = []
    for corner, pins in corners.items():
        for level in LEVELS:
            flops = [pin["late"] for pin in pins if pin["level"] == level and pin["kind"] == "flop"]
            for kind in ("flop", "sram"):
                late = [pin["late"] for pin in pins if pin["level"] == level and pin["kind"] == kind]
                offset = f"{statistics.mean(late) - statistics.mean(flops):+.3f}" if kind == "sram" else ""
                rows.append([corner, level, kind, len(late), f"{min(late):.3f}", f"{statistics.mean(late):.3f}",
                             f"{max(late):.3f}", f"{max(late) - min(late):.3f}", offset])
    print(table(["corner", "level", "sinks", "pins", "min", "mean", "max", "spread", "to flop mean"], rows))

    print(f"\nHold buffers: instances named holdN, and {DELAY_CELLS} cells under other names")
    rows = []
    shares = {}
    for level, totals in area.items():
        hold = totals["named"] + totals["delay"]
        shares[level] = 100 * hold / totals["cell"]
        rows.append([level, f"{totals['cell']:.0f}", totals["named_count"], f"{totals['named']:.0f}", totals["delay_count"],
                     f"{totals['delay']:.0f}", f"{hold:.0f}", f"{shares[level]:.2f}%"])
    print(table(["level", "cell area um2", "holdN", "um2", "delay cells", "um2", "hold um2", "share"], rows))

    print("\nArrival at every clock pin, from the rising edge at the core_clk port, with the 5% derates (ns)")
    rows = [[slow["level"], slow["kind"], slow["pin"], f"{slow['early']:.3f}", f"{slow['late']:.3f}",
             f"{fast['early']:.3f}", f"{fast['late']:.3f}"] for slow, fast in pairs]
    print(table(["level", "sink", "pin", "slow early", "slow late", "fast early", "fast late"], rows))

    sram_pins = {level: sum(1 for pin in corners["slow"] if pin["level"] == level and pin["kind"] == "sram")
                 for level in LEVELS}
    insertion, skew = figures["slow"]
    verdicts = [
        ("SRAM clock pins", all(count == SRAM_PINS["top" if level == "top" else "sector"]
                                for level, count in sram_pins.items()),
         f"{sum(sram_pins.values())} of {SRAM_PINS['top'] + 4 * SRAM_PINS['sector']}"),
        ("insertion delay", insertion <= INSERTION_LIMIT, f"{insertion:.3f} ns, limit {INSERTION_LIMIT} at slow"),
        ("flat skew", skew <= SKEW_LIMIT, f"{skew:.3f} ns, limit {SKEW_LIMIT} at slow"),
        ("flat skew aim", skew <= SKEW_AIM, f"{skew:.3f} ns, aim {SKEW_AIM:.2f} at slow"),
    ]
    for level in LEVELS:
        limit = HOLD_SHARE_LIMIT["top" if level == "top" else "sector"]
        verdicts.append((f"hold buffers {level}", shares[level] <= limit, f"{shares[level]:.2f}%, limit {limit:.0f}%"))
    print()
    for name, met, text in verdicts:
        print(f"{'pass' if met else 'FAIL'}  {name} {text}")
    failed = not all(met for _, met, _ in verdicts)
    print(f"CLOCK REPORT {'FAIL' if failed else 'PASS'}: "
          + ", ".join(f"{name} {'PASS' if met else 'FAIL'}" for name, met, _ in verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
