#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

from inputs import CORNERS, complete

USAGE = """usage: fill_inputs.py BUILD FILL_FOLDER
scales each level's nominal extraction, with and without fill, to the slow and fast corners and
writes inputs.tcl and inputs.tsv for each; exits 2 when a netlist or an extraction is missing"""

LEVELS = ("tas_sector", "tas_top")
VARIANTS = ("nofill", "fill")
# Sign-off's spread of the kit's extraction rules, on capacitance alone.
CAPACITANCE = {"slow": 1.12, "fast": 0.88}
NOMINAL = b"*C_UNIT 1 PF\n"


class CannotRun(Exception):
    pass


def netlist(build, level):
    folder = build / level
    routed = folder / "eco" if (folder / "eco" / "final.v").is_file() else folder
    path = routed / "final.v"
    if not path.is_file() or not path.stat().st_size:
        raise CannotRun(f"{path} is missing or empty")
    return path


def scale(nominal, corner_spef, factor):
    """The capacitance unit of the header carries the corner's factor, as in sign-off's files."""
    with nominal.open("rb") as source, corner_spef.open("wb") as target:
        for _ in range(40):
            line = source.readline()
            if line.startswith(b"*C_UNIT"):
                if line != NOMINAL:
                    raise CannotRun(f"{nominal}: capacitance unit '{line.decode().strip()}', where 1 PF was expected")
                target.write(f"*C_UNIT {factor} PF\n".encode())
                break
            target.write(line)
        else:
            raise CannotRun(f"{nominal} has no capacitance unit in its header")
        shutil.copyfileobj(source, target, 1 << 24)


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    build, fill = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        netlists = {level: netlist(build, level) for level in LEVELS}
        for variant in VARIANTS:
            out = fill / variant
            out.mkdir(parents=True, exist_ok=True)
            tcl = []
            rows = ["level\tcorner\tnetlist\tparasitics\tsource"]
            for level in LEVELS:
                nominal = fill / f"{level}_{variant}.spef"
                if not nominal.is_file() or not complete(nominal):
                    raise CannotRun(f"{nominal} is missing or ends before its last net")
                tcl.append(f"set netlist({level}) {{{netlists[level].resolve()}}}")
                for corner, factor in CAPACITANCE.items():
                    spef = out / f"{level}_{CORNERS[corner]}.spef"
                    scale(nominal, spef, factor)
                    tcl.append(f"set parasitics({level},{corner}) {{{spef.resolve()}}}")
                    rows.append(f"{level}\t{corner}\t{netlists[level]}\t{spef}\t"
                                f"layout database{'' if variant == 'fill' else ' without fill'}, C x {factor}")
            (out / "inputs.tcl").write_text("\n".join(tcl) + "\n")
            (out / "inputs.tsv").write_text("\n".join(rows) + "\n")
            print("\n".join(rows[1:]))
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
