#!/usr/bin/env python3
import re
import sys
from pathlib import Path

USAGE = """usage: timing_report.py FLAT_FOLDER
exits 0 when setup and hold are met in every mode and corner, 1 when one is missed and 2
when an input is missing, empty or cannot be read"""

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
SECTORS = ["u_sector0", "u_sector1", "u_sector2", "u_sector3"]
# Sector pin groups, then the SRAM reads on either side of the boundary.
GROUPS = ["window_broadcast", "list_read_request", "list_read_data", "close_report", "merge_front", "configuration",
          "link_events", "hit_input", "hit_ready", "reset_and_test", "scan_out", "store_read", "track_buffer_read"]
SUMMARY = ["core_period_ns", "setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints", "hold_wns_ns", "hold_tns_ns",
           "hold_failing_endpoints", "unannotated_loaded_drivers", "partially_annotated_drivers", "sectors"]


class CannotRun(Exception):
    pass


def read_tsv(path, header):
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
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise CannotRun(f"{path} is empty")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


def read_session(folder):
    summary = {row["item"]: row["value"] for row in read_tsv(folder / "summary.tsv", ["item", "value"])}
    missing = [item for item in SUMMARY if item not in summary]
    if missing:
        raise CannotRun(f"{folder / 'summary.tsv'} lacks {', '.join(missing)}")
    figures = {item: number(summary[item], f"{folder / 'summary.tsv'} {item}") for item in SUMMARY}
    if figures["sectors"] != len(SECTORS):
        raise CannotRun(f"{folder}: {figures['sectors']:.0f} sectors were linked")
    if figures["unannotated_loaded_drivers"] or figures["partially_annotated_drivers"]:
        raise CannotRun(f"{folder}: {figures['unannotated_loaded_drivers']:.0f} loaded drivers without parasitics and"
                        f" {figures['partially_annotated_drivers']:.0f} in part; see annotation.txt")
    boundary = {}
    path = folder / "boundary.tsv"
    for row in read_tsv(path, ["group", "level", "check", "slack_ns", "startpoint", "endpoint"]):
        row["slack"] = number(row["slack_ns"], f"{path} {row['group']} {row['level']}")
        boundary.setdefault((row["group"], row["check"]), []).append(row)
    for group in GROUPS:
        levels = ["top"] if group == "track_buffer_read" else SECTORS
        for check in ("setup", "hold"):
            found = [row["level"] for row in boundary.get((group, check), [])]
            if sorted(found) != levels:
                raise CannotRun(f"{path}: {group} {check} has paths for {', '.join(found) or 'no level'}")
    worst = {check: worst_paths(folder / f"{check}.rpt") for check in ("setup", "hold")}
    return figures, boundary, worst


def worst_paths(path):
    """Start, end and slack of each path in a report, worst first."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    text = path.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise CannotRun(f"{path}: a path from {start} has no endpoint or slack")
        paths.append((float(slack.group(1)), start, end.group(1)))
    if not paths:
        raise CannotRun(f"{path} holds no path")
    return sorted(paths)


def core_periods(sessions):
    """The core_clk period of each mode, from (mode, summary) pairs, which must agree within a mode."""
    periods = {}
    for mode, summary in sessions:
        periods.setdefault(mode, set()).add(summary["core_period_ns"])
    for mode, found in periods.items():
        if len(found) != 1:
            listed = ", ".join(f"{period:.3f}" for period in sorted(found))
            raise CannotRun(f"{mode} sessions timed at core_clk periods of {listed} ns")
    periods = {mode: found.pop() for mode, found in periods.items()}
    if any(period <= 0 for period in periods.values()):
        raise CannotRun(f"core_clk periods {periods}")
    return periods


def period_line(periods):
    """The grade that the report judges, named first in it."""
    func = periods["func"]
    return (f"core_clk period {func:.3f} ns ({1000 / func:.0f} MHz) in func mode, {periods['shift']:.3f} ns in shift"
            f" mode, as the constraints of every session set it")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        print(USAGE)
        return 2
    flat = Path(sys.argv[1])
    try:
        inputs = read_tsv(flat / "inputs.tsv", ["level", "corner", "netlist", "parasitics", "source"])
        sessions = {session: read_session(flat / "_".join(session)) for session in SESSIONS}
        periods = core_periods([(mode, figures) for (mode, _), (figures, _, _) in sessions.items()])
    except CannotRun as error:
        print(f"ERROR {error}")
        print("FLAT TIMING FAIL: cannot run")
        return 2

    print(period_line(periods))
    print("\nInputs")
    print(table(["level", "corner", "source", "parasitics"],
                [[row["level"], row["corner"], row["source"], row["parasitics"]] for row in inputs]))

    print("\nSlack (ns)")
    rows = []
    for (mode, corner), (figures, _, _) in sessions.items():
        rows.append([mode, corner, f"{figures['setup_wns_ns']:.3f}", f"{figures['setup_tns_ns']:.3f}",
                     f"{figures['setup_failing_endpoints']:.0f}", f"{figures['hold_wns_ns']:.3f}",
                     f"{figures['hold_tns_ns']:.3f}", f"{figures['hold_failing_endpoints']:.0f}"])
    print(table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"], rows))

    print("\nBoundary paths, worst slack over the four sectors (ns)")
    rows = []
    for group in GROUPS:
        for check in ("setup", "hold"):
            row = [group, check]
            for session in SESSIONS:
                worst = min(sessions[session][1][(group, check)], key=lambda path: path["slack"])
                level = "" if worst["level"] == "top" else f" ({worst['level'][-1]})"
                row.append(f"{worst['slack']:.3f}{level}")
            rows.append(row)
    print(table(["group", "check"] + [f"{mode} {corner}" for mode, corner in SESSIONS], rows))

    print("\nWorst paths")
    rows = []
    for (mode, corner), (_, _, worst) in sessions.items():
        for check in ("setup", "hold"):
            for slack, start, end in worst[check][:3]:
                rows.append([mode, corner, check, f"{slack:.3f}", start, end])
    print(table(["mode", "corner", "check", "slack", "startpoint", "endpoint"], rows))

    verdicts = []
    for (mode, corner), (figures, _, _) in sessions.items():
        for check in ("setup", "hold"):
            wns = figures[f"{check}_wns_ns"]
            verdicts.append(f"{check} {mode} {corner} {'PASS' if wns >= 0 else 'FAIL'} ({wns:.3f} ns)")
    failed = any(" FAIL " in verdict for verdict in verdicts)
    print(f"\nFLAT TIMING {'FAIL' if failed else 'PASS'}: {', '.join(verdicts)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
