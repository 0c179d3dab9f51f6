#!/usr/bin/env python3
import hashlib
import subprocess
import sys
from pathlib import Path

USAGE = """usage: handoff.py BUILD HANDOFF_FOLDER
       handoff.py --release NAME --base BASE_NAME BASE_BUILD BUILD HANDOFF_FOLDER
copies the views of both levels, the GDS and the flat clock report into the folder and
writes manifest.txt there; with --release, copies the top's views and GDS of a metal-only
release built in BUILD, with the abstract of the base release built in BASE_BUILD, once the
outline and pins of both layouts are found equal; exits 2, copying nothing and removing an earlier
manifest, when an input is missing or empty or the outline or pins differ"""

CORNERS = {"slow": "1.08 V, 125 C", "typ": "1.20 V, 25 C", "fast": "1.32 V, -40 C"}
SECTOR_LAYOUT = "tas_sector/final.odb"
TOP_LAYOUT = "tas_top/eco/final.odb"
BASE_LAYOUT = "base"


def deliverables():
    """(file in the hand-off, file in the build, what it holds, layout it was written from)"""
    files = [
        ("tas_sector/tas_sector.lef", "tas_sector/views/tas_sector.lef",
         "abstract of tas_sector: outline, pins, obstructions by layer", SECTOR_LAYOUT),
    ]
    for corner, condition in CORNERS.items():
        files.append((f"tas_sector/tas_sector_{corner}.lib", f"tas_sector/views/tas_sector_{corner}.lib",
                      f"timing view of tas_sector at {condition}, core_clk latency stated", SECTOR_LAYOUT))
    files += [
        ("tas_sector/tas_sector.v", "tas_sector/views/tas_sector.v",
         "routed netlist of tas_sector, fill and diodes included", SECTOR_LAYOUT),
        ("tas_sector/tas_sector.spef", "tas_sector/views/tas_sector.spef",
         "extraction of the routed tas_sector by the layout flow, nominal RC", SECTOR_LAYOUT),
        ("tas_sector/tas_sector_func.sdc", "tas_sector/views/tas_sector_func.sdc",
         "constraints of tas_sector, functional mode, core_clk at 6.66 ns (150 MHz)", None),
        ("tas_sector/tas_sector_func_133.sdc", "tas_sector/views/tas_sector_func_133.sdc",
         "constraints of tas_sector, functional mode, core_clk at 7.52 ns (133 MHz)", None),
        ("tas_sector/tas_sector_shift.sdc", "tas_sector/views/tas_sector_shift.sdc",
         "constraints of tas_sector, scan shift, core_clk at 6.66 ns (150 MHz)", None),
        ("tas_sector/tas_sector_shift_133.sdc", "tas_sector/views/tas_sector_shift_133.sdc",
         "constraints of tas_sector, scan shift, core_clk at 7.52 ns (133 MHz)", None),
        ("tas_top/tas_top.lef", "tas_top/views/tas_top.lef",
         "abstract of tas_top: L outline on OVERLAP, pins, obstructions over the L by layer", TOP_LAYOUT),
        ("tas_top/tas_top_pins.txt", "tas_top/views/tas_top_pins.txt",
         "pins of tas_top by edge and layer", TOP_LAYOUT),
    ]
    for corner, condition in CORNERS.items():
        files.append((f"tas_top/tas_top_{corner}.lib", f"tas_top/views/tas_top_{corner}.lib",
                      f"timing view of tas_top at {condition}, core_clk and ahb_clk latency stated", TOP_LAYOUT))
    files += [
        ("tas_top/tas_top.v", "tas_top/views/tas_top.v",
         "routed netlist of tas_top, fill and diodes included", TOP_LAYOUT),
        ("tas_top/tas_top_logic.v", "tas_top/views/tas_top_logic.v",
         "routed netlist of tas_top without fill and diodes", TOP_LAYOUT),
        ("tas_top/tas_top.spef", "tas_top/views/tas_top.spef",
         "extraction of the routed tas_top by the layout flow, nominal RC", TOP_LAYOUT),
        ("tas_top/tas_top_func.sdc", "tas_top/views/tas_top_func.sdc",
         "constraints of tas_top, functional mode, core_clk at 6.66 ns (150 MHz)", None),
        ("tas_top/tas_top_func_133.sdc", "tas_top/views/tas_top_func_133.sdc",
         "constraints of tas_top, functional mode, core_clk at 7.52 ns (133 MHz)", None),
        ("tas_top/tas_top_shift.sdc", "tas_top/views/tas_top_shift.sdc",
         "constraints of tas_top, scan shift, core_clk at 6.66 ns (150 MHz)", None),
        ("tas_top/tas_top_shift_133.sdc", "tas_top/views/tas_top_shift_133.sdc",
         "constraints of tas_top, scan shift, core_clk at 7.52 ns (133 MHz)", None),
        ("tas_top/tas_top.gds", "tas_top/eco/final.gds",
         "GDS of tas_top, the sectors as cell references", TOP_LAYOUT),
        ("tas_top/tas_top_flat.gds", "tas_top/eco/final_flat.gds",
         "GDS of tas_top with the sectors merged in, no hierarchy", TOP_LAYOUT),
        ("flat/clock_report.txt", "flat/clock_report.txt",
         "flat clock report: core_clk arrival at every flop and SRAM clock pin, insertion delay, flat skew, "
         "hold-buffer area by level", "flat"),
        ("flat/inputs.tsv", "flat/inputs.tsv", "netlists and parasitics that the flat sessions read", "flat"),
    ]
    return files


def release_deliverables(base, build):
    """The top's files of a metal-only release, with the abstract and pin list of the base
    release."""
    kept = ("tas_top/tas_top.lef", "tas_top/tas_top_pins.txt")
    files = []
    for name, source, content, layout in deliverables():
        if name in kept:
            files.append((name, base / source, content, BASE_LAYOUT))
        elif name.startswith("tas_top/"):
            files.append((name, build / source, content, layout))
    return files


def outline_and_pins(path):
    """The DIEAREA statement and the PINS section of a DEF file."""
    kept = []
    inside = False
    with path.open() as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                kept.append(line)
            elif line.startswith("PINS "):
                inside = True
            if inside:
                kept.append(line)
                if line.startswith("END PINS"):
                    break
    if len(kept) < 3:
        return None
    return kept


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as file:
        while block := file.read(1 << 24):
            hasher.update(block)
    return hasher.hexdigest()


def copy(source, target):
    """Copies the file and returns its sha256."""
    hasher = hashlib.sha256()
    target.parent.mkdir(parents=True, exist_ok=True)
    with source.open("rb") as reading, target.open("wb") as writing:
        while block := reading.read(1 << 24):
            hasher.update(block)
            writing.write(block)
    return hasher.hexdigest()


def flat_runs(build):
    """The sign-off runs, or the layout flow, whose netlists and parasitics the flat sessions read."""
    runs = {}
    for line in (build / "flat" / "inputs.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 5:
            runs.setdefault(fields[0], fields[4])
    return ", ".join(f"{level} {source}" for level, source in sorted(runs.items()))


def fail(out, messages):
    for message in messages:
        print(f"ERROR {message}")
    # A folder left from an earlier hand-off loses its manifest, so that it is not taken as complete.
    (out / "manifest.txt").unlink(missing_ok=True)
    print("HAND-OFF FAIL: nothing copied")
    return 2


def main():
    arguments = sys.argv[1:]
    release = None
    if len(arguments) == 7 and arguments[0] == "--release" and arguments[2] == "--base":
        release, base_release, base = arguments[1], arguments[3], Path(arguments[4])
        arguments = arguments[5:]
    if len(arguments) != 2 or arguments[0].startswith("-"):
        print(USAGE)
        return 2
    build, out = Path(arguments[0]), Path(arguments[1])
    if release:
        files = release_deliverables(base, build)
        layout_files = {f"release {release} {TOP_LAYOUT}": build / TOP_LAYOUT,
                        f"release {base_release} {TOP_LAYOUT}": base / TOP_LAYOUT}
        keys = {TOP_LAYOUT: f"release {release} {TOP_LAYOUT}", BASE_LAYOUT: f"release {base_release} {TOP_LAYOUT}"}
        routed = [base / "tas_top/eco/final.def", build / "tas_top/eco/final.def"]
    else:
        files = [(name, build / source, content, layout) for name, source, content, layout in deliverables()]
        layout_files = {name: build / name for name in (SECTOR_LAYOUT, TOP_LAYOUT)}
        keys = {name: name for name in layout_files}
        routed = []
    needed = [source for _, source, _, _ in files] + list(layout_files.values()) + routed
    missing = [path for path in needed if not path.is_file() or not path.stat().st_size]
    if missing:
        return fail(out, [f"{path} is missing or empty" for path in missing])
    # The base release's abstract stands only for a layout with the same outline and pins.
    if routed:
        base_pins = outline_and_pins(routed[0])
        if base_pins is None or base_pins != outline_and_pins(routed[1]):
            return fail(out, [f"the outline or pins of {routed[1]} differ from those of {routed[0]}"])

    commit = git("rev-parse", "--short=12", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--untracked-files=no")
    layouts = {name: digest(path)[:16] for name, path in layout_files.items()}
    flat = flat_runs(build) if not release else None

    rows = []
    for name, source, content, layout in files:
        sha = copy(source, out / name)
        if layout == "flat":
            origin = f"flat sessions on {flat}"
        elif layout:
            origin = f"{keys[layout]} (sha256 {layouts[keys[layout]]})"
        else:
            grade = "7.52 ns" if source.stem.endswith("_133") else "6.66 ns"
            origin = f"constraints/{source.name.replace('_133.sdc', '.sdc')} at {commit}, CORE_PERIOD {grade}"
        rows.append((name, str((out / name).stat().st_size), sha[:16], content, origin))

    header = ("file", "bytes", "sha256", "content", "from")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(4)]
    if release:
        title = [f"Kannur-TAS release {release} hand-off of tas_top, written by make handoff-{release.replace('.', '-')}"
                 f" at commit {commit}" + (" with uncommitted changes" if changed else ""),
                 "",
                 f"Release {release} changes the metal of tas_top alone. The abstract and the pin list are those",
                 f"of release {base_release}, since both layouts have the same outline and pins. The sector is that",
                 f"of release {base_release}, and its views are in that release's hand-off."]
    else:
        title = [f"Kannur-TAS hand-off, written by make handoff at commit {commit}"
                 + (" with uncommitted changes" if changed else "")]
    lines = [
        *title,
        "",
        "layouts",
        *(f"  {name}  sha256 {sha}" for name, sha in layouts.items()),
        "",
    ]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row[:4], widths)) + "  " + row[4])
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"HAND-OFF PASS: {len(rows)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
