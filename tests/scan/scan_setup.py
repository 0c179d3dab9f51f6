import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^scan: chain (\d+) has (\d+) flops on (\S+), ends at (\S+)\s*$")
PASS_LINE = re.compile(r"^scan: chain (\d+) is chain (\d+) of (\S+)\s*$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def fail(message):
    print(f"scan setup: {message}", file=sys.stderr)
    sys.exit(2)


def read_report(path):
    chains = {}
    passes = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            number, length, clock, last = match.groups()
            chains[int(number)] = (int(length), clock, last.replace("\\", ""))
            continue
        match = PASS_LINE.match(line)
        if match:
            number, pin, instance = match.groups()
            passes[int(number)] = (instance, int(pin))
    return chains, passes


def read_ports(netlist, module):
    """Port directions and widths of a module, from its header in a flat netlist."""
    ports = {}
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside:
                match = PORT_LINE.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    width = int(msb) - int(lsb) + 1 if msb is not None else 0
                    ports[name] = (direction, width)
                elif line.strip().startswith(("wire", "endmodule", "sg13g2", "RM_", "tas_")):
                    break
    if not ports:
        fail(f"no module {module} in {netlist}")
    return ports


def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def write_chains(out, chains, scan_ports):
    numbers = sorted(chains)
    with open(out / "chains.svh", "w") as svh:
        svh.write(f"localparam int SCAN_PORTS = {scan_ports};\n")
        svh.write(f"localparam int CHAINS = {len(numbers)};\n")
        svh.write(f"localparam int CHAIN_PORT [CHAINS] = {sv_list(str(n) for n in numbers)};\n")
        svh.write(f"localparam int CHAIN_LENGTH [CHAINS] = {sv_list(str(chains[n][0]) for n in numbers)};\n")
        clocks = (f'"{chains[n][1]}"' for n in numbers)
        svh.write(f"localparam string CHAIN_CLOCK [CHAINS] = {sv_list(clocks)};\n")


def write_passes(out, passes):
    numbers = sorted(passes)
    with open(out / "pass.svh", "w") as svh:
        svh.write(f"localparam int PASS_CHAINS = {len(numbers)};\n")
        svh.write(f"localparam int PASS_PORT [PASS_CHAINS] = {sv_list(str(n) for n in numbers)};\n")
        instances = (f'"{passes[n][0]}"' for n in numbers)
        svh.write(f"localparam string PASS_INSTANCE [PASS_CHAINS] = {sv_list(instances)};\n")
        svh.write(f"localparam int PASS_PIN [PASS_CHAINS] = {sv_list(str(passes[n][1]) for n in numbers)};\n")
        svh.write("logic [PASS_CHAINS-1:0] pass_seen;\n")
        svh.write("logic [PASS_CHAINS-1:0] pass_return;\n")
        for index, number in enumerate(numbers):
            instance, pin = passes[number]
            svh.write(f"assign pass_seen[{index}] = dut.{instance}.scan_in[{pin}];\n")
            svh.write(f"assign dut.{instance}.scan_return[{pin}] = pass_return[{index}];\n")


def write_stub(out, ports):
    """The sector as the top sees it: every output low, scan_out driven by the bench."""
    names = sorted(ports)
    with open(out / "tas_sector.v", "w") as stub:
        stub.write(f"module tas_sector ({', '.join(names)});\n")
        for name in names:
            direction, width = ports[name]
            vector = f"[{width - 1}:0] " if width else ""
            stub.write(f"  {direction} {vector}{name};\n")
        stub.write(f"  wire [{ports['scan_out'][1] - 1}:0] scan_return;\n")
        stub.write("  assign scan_out = scan_return;\n")
        for name in names:
            direction, width = ports[name]
            if direction == "output" and name != "scan_out":
                stub.write(f"  assign {name} = {max(width, 1)}'d0;\n")
        stub.write("endmodule\n")


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def write_bad(out, netlist, flop, instance):
    """A copy of the netlist with one flop's scan input left open, so that it captures X,
    and the scan inputs of one partition instance connected in reverse order."""
    text = Path(netlist).read_text()
    if flop:
        start = text.find(f" {escaped(flop)} (")
        if start < 0:
            fail(f"no flop {flop} in {netlist}")
        end = text.find(";", start)
        cell, count = re.subn(r"\.SCD\([^)]*\)", ".SCD()", text[start:end])
        if count != 1:
            fail(f"{flop} has no scan input")
        text = text[:start] + cell + text[end:]
    if instance:
        start = text.find(f" tas_sector {instance} (")
        if start < 0:
            fail(f"no partition {instance} in {netlist}")
        end = text.find(";", start)
        pins = re.compile(r"\.scan_in\(\{([^}]*)\}\)")
        match = pins.search(text, start, end)
        if not match:
            fail(f"{instance} has no scan_in bus")
        nets = [net.strip() for net in match.group(1).split(",")]
        text = text[:match.start(1)] + ", ".join(reversed(nets)) + " " + text[match.end(1):]
    (out / "netlist.v").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Chain tables, sector stand-in and bad netlists for the scan shift check")
    parser.add_argument("--report", required=True, help="log of the placement step with the stitcher's lines")
    parser.add_argument("--netlist", required=True, help="placed netlist with the chains stitched")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--partition", help="netlist of the partition that the level holds as a black box")
    parser.add_argument("--break", dest="break_chain", type=int, help="chain to break in a copy of the netlist")
    parser.add_argument("--cross", help="partition instance whose scan inputs are reversed in that copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains, passes = read_report(args.report)
    ports = read_ports(args.netlist, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.top} has no scan ports")
    scan_ports = ports["scan_in"][1]

    # Every scan port carries exactly one chain.
    numbers = sorted(list(chains) + list(passes))
    if numbers != list(range(scan_ports)):
        missing = sorted(set(range(scan_ports)) - set(numbers))
        fail(f"the report gives chains {numbers} for {scan_ports} scan ports; no length for {missing}")
    if passes and not args.partition:
        fail("chains pass through to a partition: give --partition")

    write_chains(out, chains, scan_ports)
    if passes:
        write_passes(out, passes)
        write_stub(out, read_ports(args.partition, "tas_sector"))
    flop = None
    if args.break_chain is not None:
        if args.break_chain not in chains:
            fail(f"no chain {args.break_chain} of flops in this level")
        flop = chains[args.break_chain][2]
    if flop or args.cross:
        write_bad(out, args.netlist, flop, args.cross)

    for number in sorted(chains):
        length, clock, _ = chains[number]
        print(f"chain {number:2d}  {length:5d} flops on {clock}")
    for number in sorted(passes):
        instance, pin = passes[number]
        print(f"chain {number:2d}  passes to {instance}/scan_in[{pin}]")


if __name__ == "__main__":
    main()
