#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^scan: chain (\d+) has (\d+) flops on (\S+), ends at (\S+)\s*$")
PASS_LINE = re.compile(r"^scan: chain (\d+) is chain (\d+) of (\S+)\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO"}


class CannotRun(Exception):
    pass


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read the netlist: {error}")
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: (net or "").strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    if not cells:
        raise CannotRun(f"no cell read from {path}")
    return cells, drivers


def chain_length(cells, drivers, last):
    """Flops from the chain's last flop back to its scan input port, through buffers."""
    if last not in cells or "SCD" not in cells[last][1]:
        raise CannotRun(f"the chain's last flop {last} is not a scan flop of the netlist")
    count = 0
    seen = set()
    name = last
    net = None
    while True:
        if name in seen:
            raise CannotRun(f"the chain through {last} loops at {name}")
        seen.add(name)
        master, pins = cells[name]
        if "SCD" in pins:
            count += 1
            net = pins["SCD"]
        elif set(pins) - OUTPUTS == {"A"}:
            net = pins["A"]
        else:
            raise CannotRun(f"the chain through {last} meets {master} {name}")
        if not net:
            raise CannotRun(f"{name} has no scan input net")
        if net not in drivers:
            return count, net
        name = drivers[net][0]


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths of a changed netlist, in the stitcher's lines")
    parser.add_argument("--report", required=True, help="log with the stitcher's lines of the first layout")
    parser.add_argument("--netlist", required=True, help="netlist of the changed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--same", action="store_true", help="fail when a chain's length differs from the report's")
    args = parser.parse_args()
    try:
        cells, drivers = read_netlist(args.netlist)
        try:
            lines = open(args.report).read().splitlines()
        except OSError as error:
            raise CannotRun(f"cannot read the chain report: {error}")
        out = []
        chains = 0
        changed = 0
        for line in lines:
            if PASS_LINE.match(line):
                out.append(line)
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                continue
            number, length, clock, last = match.groups()
            count, port = chain_length(cells, drivers, last.replace("\\", ""))
            if not re.fullmatch(r"scan_in\[\d+\]|scan_in", port):
                raise CannotRun(f"chain {number} starts at net {port}, not at a scan input port")
            if count != int(length):
                print(f"chain {number}: {length} flops in the first layout, {count} now")
                changed += 1
            out.append(f"scan: chain {number} has {count} flops on {clock}, ends at {last}")
            chains += 1
        if not chains:
            raise CannotRun("the report has no chain line")
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"{chains} chains written to {args.out}")
    if args.same and changed:
        print(f"FAIL {changed} chains changed length, where none may")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
