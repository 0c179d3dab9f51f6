#!/usr/bin/env python3
import statistics
import sys
from pathlib import Path

from inputs import complete

USAGE = """usage: fill_inputs.py BUILD FILL_FOLDER
writes inputs.tcl and inputs.tsv for each variant from each level's corner copies of its
extraction, and capacitance.tsv; exits 2 when a netlist or an extraction is missing, or
when the fill adds no capacitance to a level"""

LEVELS = ("tas_sector", "tas_top")
VARIANTS = ("nofill", "fill")
CORNERS = ("slow", "fast")


class CannotRun(Exception):
    pass


def netlist(build, level):
    folder = build / level
    routed = folder / "eco" if (folder / "eco" / "final.v").is_file() else folder
    path = routed / "final.v"
    if not path.is_file() or not path.stat().st_size:
        raise CannotRun(f"{path} is missing or empty")
    return path


def extraction(path):
    if not path.is_file() or not complete(path):
        raise CannotRun(f"{path} is missing or ends before its last net")
    return path


def net_capacitance(spef):
    """The total capacitance of every net of a nominal extraction, in pF."""
    totals = []
    with spef.open("rb") as file:
        for line in file:
            if line.startswith(b"*C_UNIT") and line.split()[1:] != [b"1", b"PF"]:
                raise CannotRun(f"{spef}: capacitance unit '{line.decode().strip()}', where 1 PF was expected")
            if line.startswith(b"*D_NET"):
                totals.append(float(line.split()[2]))
    if not totals:
        raise CannotRun(f"{spef} holds no net")
    return totals


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    build, fill = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        netlists = {level: netlist(build, level) for level in LEVELS}

        # Corner copies
        for variant in VARIANTS:
            out = fill / variant
            out.mkdir(parents=True, exist_ok=True)
            tcl = []
            rows = ["level\tcorner\tnetlist\tparasitics\tsource"]
            for level in LEVELS:
                tcl.append(f"set netlist({level}) {{{netlists[level].resolve()}}}")
                for corner in CORNERS:
                    spef = extraction(fill / f"{level}_{variant}_{corner}.spef")
                    tcl.append(f"set parasitics({level},{corner}) {{{spef.resolve()}}}")
                    rows.append(f"{level}\t{corner}\t{netlists[level]}\t{spef}\t"
                                f"OpenRCX on a DEF of the database{'' if variant == 'fill' else ' without fill'}")
            (out / "inputs.tcl").write_text("\n".join(tcl) + "\n")
            (out / "inputs.tsv").write_text("\n".join(rows) + "\n")
            print("\n".join(rows[1:]))

        # Nominal capacitance
        rows = ["level\tvariant\tnets\ttotal_pf\tmedian_ff"]
        unchanged = []
        for level in LEVELS:
            totals = {variant: net_capacitance(extraction(fill / f"{level}_{variant}.spef")) for variant in VARIANTS}
            for variant in VARIANTS:
                rows.append(f"{level}\t{variant}\t{len(totals[variant])}\t{sum(totals[variant]):.3f}\t"
                            f"{statistics.median(totals[variant]) * 1000:.3f}")
            if sum(totals["fill"]) <= sum(totals["nofill"]):
                unchanged.append(level)
        (fill / "capacitance.tsv").write_text("\n".join(rows) + "\n")
        print("\n".join(rows[1:]))
        if unchanged:
            raise CannotRun(f"the fill adds no capacitance to {', '.join(unchanged)}: it did not reach the extraction")
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
