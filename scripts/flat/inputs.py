#!/usr/bin/env python3
import filecmp
import sys
from pathlib import Path

USAGE = """usage: inputs.py BUILD OUTPUT_FOLDER
writes inputs.tcl and inputs.tsv there; exits 2 when a level has no routed netlist or parasitics"""

LEVELS = ("tas_sector", "tas_top")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


class CannotRun(Exception):
    pass


def complete(spef):
    """A parasitics file that is still being written stops short of its last *END."""
    with spef.open("rb") as file:
        file.seek(max(0, spef.stat().st_size - 256))
        return file.read().split()[-1:] == [b"*END"]


def signoff_run(level_folder, routed):
    """The newest sign-off run whose layout is the routed DEF that the flow holds now."""
    found = []
    for run in (level_folder / "signoff").glob("*"):
        layout = run / "layout"
        corners = [run / "parasitics" / f"{name}.spef" for name in CORNERS.values()]
        needed = [layout / "final.def", layout / "final.v"] + corners
        if not all(path.is_file() and path.stat().st_size for path in needed):
            continue
        if not filecmp.cmp(layout / "final.def", routed / "final.def", shallow=False):
            continue
        if not all(complete(path) for path in corners):
            continue
        found.append((min(path.stat().st_mtime for path in corners), run))
    return max(found)[1] if found else None


def choose(build, level):
    folder = build / level
    # A level mended by an ECO is judged on the mended layout.
    routed = folder / "eco" if (folder / "eco" / "final.def").is_file() else folder
    for name in ("final.def", "final.v"):
        if not (routed / name).is_file() or not (routed / name).stat().st_size:
            raise CannotRun(f"{routed / name} is missing or empty")
    run = signoff_run(folder, routed)
    if run:
        # Sign-off extracts once and scales the capacitance to each corner's RC.
        return {corner: (run / "layout" / "final.v", run / "parasitics" / f"{name}.spef", f"sign-off run {run.name}")
                for corner, name in CORNERS.items()}
    if routed != folder:
        raise CannotRun(f"no sign-off run holds parasitics of {routed / 'final.def'}")
    if not (folder / "final.spef").is_file() or not complete(folder / "final.spef"):
        raise CannotRun(f"{folder / 'final.spef'} ends before its last net")
    # The flow's extraction is nominal, so both corners get the same wires.
    return {corner: (folder / "final.v", folder / "final.spef", "layout flow, nominal RC") for corner in CORNERS}


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    build, out = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        chosen = {level: choose(build, level) for level in LEVELS}
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    out.mkdir(parents=True, exist_ok=True)
    tcl = []
    rows = ["level\tcorner\tnetlist\tparasitics\tsource"]
    for level, corners in chosen.items():
        tcl.append(f"set netlist({level}) {{{corners['slow'][0].resolve()}}}")
        for corner, (netlist, spef, source) in corners.items():
            tcl.append(f"set parasitics({level},{corner}) {{{spef.resolve()}}}")
            rows.append(f"{level}\t{corner}\t{netlist}\t{spef}\t{source}")
    (out / "inputs.tcl").write_text("\n".join(tcl) + "\n")
    (out / "inputs.tsv").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
