#!/usr/bin/env python3
"""Sort the worst endpoints of a level into path classes.

usage: classes.py LEVEL ENDPOINTS.tsv

Each endpoint goes to the first class whose start and end patterns match it. The table
gives each class's count, worst slack and worst path. The script stops on an unreadable
line, an empty list or an endpoint that no class takes.
"""
import re
import sys

# CLASSES
# (name, startpoint pattern, endpoint pattern), first match wins.
CLASSES = {
    "tas_top": [
        ("reset into the sectors", r"u_core_reset\.", r"^u_sector\d/"),
        ("core reset", r"u_core_reset\.", r"."),
        ("track-buffer reads", r"u_track_buffer\..*u_macro", r"."),
        ("output-buffer reads", r"u_output_buffer\..*u_macro", r"."),
        ("counter events", r"u_counter_bank\.(link_|assigned|unassigned|overflow|marker|track_|list_sent|photons_sent)",
         r"u_counter_bank\."),
        ("counters", r"u_counter_bank\.", r"u_counter_bank\."),
        ("sector outputs", r"^u_sector\d/", r"."),
        ("into the sectors", r".", r"^u_sector\d/"),
        ("register block", r"u_registers\.", r"."),
        ("into the register block", r".", r"u_registers\."),
        ("hit ports", r"^hit_", r"."),
        ("track input", r"^trk_|u_track_in\.", r"."),
        ("photon output", r".", r"^pho_|u_output_buffer\."),
        ("list assembly", r"u_list_assembly\.", r"."),
        ("track buffer", r".", r"u_track_buffer\."),
        ("window control", r".", r"u_window_control\.|u_broadcast\."),
        ("other", r".", r"."),
    ],
    "tas_sector": [
        ("store reads", r"u_photon_store\..*u_macro", r"."),
        ("store writes", r".", r"u_photon_store\..*u_macro"),
        ("merge tree", r"u_merge_tree\.", r"u_merge_tree\."),
        ("merge into matcher", r"u_merge_tree\.", r"u_matcher\."),
        ("window table into matcher", r"u_window_table\.", r"u_matcher\."),
        ("matcher", r"u_matcher\.", r"."),
        ("window table", r".", r"u_window_table\."),
        ("time gate", r".", r"u_time_gate\."),
        ("close", r".", r"u_close\.|^close_|^front_"),
        ("input ports", r"^(hit_|win_|rd_|cfg_|core_rst_n|scan_|test_mode)", r"."),
        ("output ports", r".", r"^(hit_ready|rd_data|evt_|scan_out)"),
        ("photon store", r".", r"u_photon_store\."),
        ("other", r".", r"."),
    ],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CLASSES:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level, path = sys.argv[1], sys.argv[2]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"classes: {error}", file=sys.stderr)
        return 2
    if not lines or lines[0] != "slack\tstartpoint\tendpoint":
        print(f"classes: {path} has no header", file=sys.stderr)
        return 2
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slack = float(fields[0])
            start, end = fields[1], fields[2]
        except (IndexError, ValueError):
            print(f"classes: line {number} of {path} cannot be read: {line}", file=sys.stderr)
            return 2
        for name, start_pattern, end_pattern in CLASSES[level]:
            if re.search(start_pattern, start) and re.search(end_pattern, end):
                found.setdefault(name, []).append((slack, start, end))
                break
        else:
            print(f"classes: no class takes line {number}: {line}", file=sys.stderr)
            return 2
    if not found:
        print(f"classes: {path} lists no endpoint", file=sys.stderr)
        return 2
    print(f"{'class':28}  {'endpoints':>9}  {'failing':>7}  {'worst':>7}  worst path")
    for name, paths in sorted(found.items(), key=lambda item: min(item[1])[0]):
        worst = min(paths)
        failing = sum(1 for path in paths if path[0] < 0)
        print(f"{name:28}  {len(paths):9d}  {failing:7d}  {worst[0]:7.3f}  {worst[1]} -> {worst[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
