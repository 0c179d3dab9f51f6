#!/usr/bin/env python3
import sys
from pathlib import Path

from timing_report import (SESSIONS, CannotRun, core_periods, number, period_line, read_session, read_tsv, table,
                           worst_paths)

USAGE = """usage: fill_report.py FILL_FOLDER
exits 0 when setup and hold are met in every block, mode and corner with and without fill, 1
when one is missed and 2 when an input is missing, empty or cannot be read"""

LEVELS = ["tas_sector", "tas_top"]
BLOCKS = LEVELS + ["flat"]
VARIANTS = ["nofill", "fill"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LEVEL_SUMMARY = ["core_period_ns", "setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints", "setup_registers_ns",
                 "setup_outputs_ns", "hold_wns_ns", "hold_tns_ns", "hold_failing_endpoints", "unannotated_loaded_drivers",
                 "partially_annotated_drivers"]


def read_shapes(fill):
    counts = {}
    for level in LEVELS:
        path = fill / f"{level}_shapes.tsv"
        rows = read_tsv(path, ["layer", "x1_um", "y1_um", "x2_um", "y2_um"])
        counts[level] = {metal: 0 for metal in METALS}
        for row in rows:
            if row["layer"] not in counts[level]:
                raise CannotRun(f"{path}: fill on an unknown layer {row['layer']}")
            counts[level][row["layer"]] += 1
    return counts


def read_capacitance(fill):
    path = fill / "capacitance.tsv"
    totals = {}
    for row in read_tsv(path, ["level", "variant", "nets", "total_pf", "median_ff"]):
        where = f"{path} {row['level']} {row['variant']}"
        totals[(row["level"], row["variant"])] = (number(row["total_pf"], where), number(row["median_ff"], where))
    missing = [f"{level} {variant}" for level in LEVELS for variant in VARIANTS if (level, variant) not in totals]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    return totals


def read_level(folder):
    path = folder / "summary.tsv"
    summary = {row["item"]: row["value"] for row in read_tsv(path, ["item", "value"])}
    missing = [item for item in LEVEL_SUMMARY if item not in summary]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    figures = {item: number(summary[item], f"{path} {item}") for item in LEVEL_SUMMARY}
    if figures["unannotated_loaded_drivers"] or figures["partially_annotated_drivers"]:
        raise CannotRun(f"{folder}: {figures['unannotated_loaded_drivers']:.0f} loaded drivers without parasitics and"
                        f" {figures['partially_annotated_drivers']:.0f} in part; see annotation.txt")
    worst = {check: worst_paths(folder / f"{check}.rpt") for check in ("setup", "hold")}
    return figures, worst


def read_block(fill, variant, block, mode, corner):
    if block == "flat":
        figures, _, worst = read_session(fill / variant / f"{mode}_{corner}")
        return figures, worst
    return read_level(fill / variant / f"{block}_{mode}_{corner}")


def main():
    if len(sys.argv) != 2:
        print(USAGE)
        return 2
    fill = Path(sys.argv[1])
    try:
        shapes = read_shapes(fill)
        capacitance = read_capacitance(fill)
        for variant in VARIANTS:
            read_tsv(fill / variant / "inputs.tsv", ["level", "corner", "netlist", "parasitics", "source"])
        results = {(variant, block, mode, corner): read_block(fill, variant, block, mode, corner)
                   for variant in VARIANTS for block in BLOCKS for mode, corner in SESSIONS}
        periods = core_periods([(key[2], figures) for key, (figures, _) in results.items()])
    except CannotRun as error:
        print(f"ERROR {error}")
        print("FILL TIMING FAIL: cannot run")
        return 2
    empty = [level for level in LEVELS if not sum(shapes[level].values())]
    if empty:
        print(f"ERROR no metal fill in {', '.join(empty)}")
        print("FILL TIMING FAIL: cannot run")
        return 2

    print(period_line(periods))

    print("\nMetal fill on the ground net (shapes)")
    print(table(["level"] + METALS + ["all"],
                [[level] + [f"{shapes[level][metal]:,}" for metal in METALS] + [f"{sum(shapes[level].values()):,}"]
                 for level in LEVELS]))

    print("\nWire capacitance at nominal RC, sign-off's extraction")
    rows = []
    for level in LEVELS:
        (total, median), (total_fill, median_fill) = (capacitance[(level, variant)] for variant in VARIANTS)
        rows.append([level, f"{total:.3f} pF", f"{total_fill:.3f} pF", f"{100 * (total_fill / total - 1):+.1f}%",
                     f"{median:.3f} fF", f"{median_fill:.3f} fF", f"{100 * (median_fill / median - 1):+.1f}%"])
    print(table(["level", "total", "with fill", "change", "median net", "with fill", "change"], rows))

    print("\nSlack without and with fill (ns)")
    rows = []
    for block in BLOCKS:
        for mode, corner in SESSIONS:
            row = [block, mode, corner]
            for check in ("setup", "hold"):
                before, after = (results[(variant, block, mode, corner)][0][f"{check}_wns_ns"] for variant in VARIANTS)
                row += [f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"]
            rows.append(row)
    print(table(["block", "mode", "corner", "setup", "with fill", "change", "hold", "with fill", "change"], rows))

    print("\nSetup of each level alone, register to register and into the output ports (ns)")
    rows = []
    for block in LEVELS:
        for mode, corner in SESSIONS:
            row = [block, mode, corner]
            for item in ("setup_registers_ns", "setup_outputs_ns"):
                before, after = (results[(variant, block, mode, corner)][0][item] for variant in VARIANTS)
                row += [f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"]
            rows.append(row)
    print(table(["level", "mode", "corner", "registers", "with fill", "change", "outputs", "with fill", "change"],
                rows))

    print("\nWorst paths with fill")
    rows = []
    for block in BLOCKS:
        for mode, corner in SESSIONS:
            worst = results[("fill", block, mode, corner)][1]
            for check in ("setup", "hold"):
                slack, start, end = worst[check][0]
                rows.append([block, mode, corner, check, f"{slack:.3f}", start, end])
    print(table(["block", "mode", "corner", "check", "slack", "startpoint", "endpoint"], rows))

    failed = []
    for (variant, block, mode, corner), (figures, _) in results.items():
        for check in ("setup", "hold"):
            if figures[f"{check}_wns_ns"] < 0:
                failed.append(f"{check} {block} {mode} {corner} {'with' if variant == 'fill' else 'without'} fill"
                              f" ({figures[f'{check}_wns_ns']:.3f} ns)")
    worst = {check: min(results[key][0][f"{check}_wns_ns"] for key in results if key[0] == "fill")
             for check in ("setup", "hold")}
    if failed:
        print(f"\nFILL TIMING FAIL: {', '.join(failed)}")
        return 1
    print(f"\nFILL TIMING PASS: {len(results)} sessions, worst with fill setup {worst['setup']:.3f} ns,"
          f" hold {worst['hold']:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
