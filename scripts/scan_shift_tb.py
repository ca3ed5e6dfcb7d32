#!/usr/bin/env python3
# =============================================================================
# scan_shift_tb.py
# Writes the design part of the scan shift testbench
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"scan_shift_tb: {message}")


def plain_name(name):
    # Layout databases escape brackets in instance names, and Verilog
    # writes them as escaped identifiers.
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    clocks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.replace(",", " ").split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields == ["chain", "position", "instance", "clock"]:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        chains.setdefault(chain, {})
        if position in chains[chain]:
            fail(f"{path}:{number}: position {position} of chain {chain} given twice")
        chains[chain][position] = plain_name(instance)
        if clocks.setdefault(chain, clock) != clock:
            fail(f"{path}:{number}: chain {chain} mixes {clocks[chain]} and {clock}")

    ordered = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            fail(f"chain {chain} has gaps in its positions")
        ordered[chain] = [positions[index] for index in range(len(positions))]
    return ordered, clocks


def read_top(path, top):
    text = Path(path).read_text()
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.MULTILINE)
    if not header:
        fail(f"module {top} not found in {path}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?"
                             r"(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([^;]+);", re.MULTILINE)
    for match in declaration.finditer(body):
        direction, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    instance = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    instances = {plain_name(match.group(1)) for match in instance.finditer(body)}
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chains, chain_clocks = read_chains(args.chains)
    ports, instances = read_top(args.netlist, args.top)

    # Chains against the netlist
    for port in [args.scan_in, args.scan_out, *args.clock]:
        if port not in ports:
            fail(f"{args.top} has no port {port}")
    count = ports[args.scan_in][1]
    if ports[args.scan_out][1] != count:
        fail(f"{args.scan_in} and {args.scan_out} differ in width")
    if sorted(chains) != list(range(count)):
        fail(f"chains {sorted(chains)} do not match {args.scan_in}[{count - 1}:0]")
    for chain, clock in chain_clocks.items():
        if clock not in args.clock:
            fail(f"chain {chain} is on {clock}, which the testbench does not drive")
    flops = [name for chain in chains.values() for name in chain]
    if len(set(flops)) != len(flops):
        fail("a flop stands in more than one place of the chain order")
    missing = [name for name in flops if name not in instances]
    if missing:
        fail(f"{len(missing)} chain flops are not in {args.netlist}, such as {missing[0]}")

    holds = {}
    for hold in args.hold:
        port, _, value = hold.partition("=")
        if port not in ports or value not in ("0", "1"):
            fail(f"cannot hold '{hold}'")
        holds[port] = value

    # Testbench part
    lengths = ", ".join(str(len(chains[chain])) for chain in range(count))
    clocks = ", ".join(f'"{chain_clocks[chain]}"' for chain in range(count))
    lines = [
        f"// Written by scripts/scan_shift_tb.py from {args.chains}",
        "",
        f"localparam int    CHAINS = {count};",
        f"localparam int    LONGEST = {max(len(chain) for chain in chains.values())};",
        f"localparam int    LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam string CLOCK [CHAINS] = '{{{clocks}}};",
        "",
        "logic              shift_clk = 1'b0;",
        "logic [CHAINS-1:0] chain_in = '0;",
        "wire  [CHAINS-1:0] chain_out;",
        "",
        f"{args.top} dut (",
    ]
    connections = []
    for port, (direction, width) in ports.items():
        if port == args.scan_in:
            value = "chain_in"
        elif port == args.scan_out:
            value = "chain_out"
        elif direction != "input":
            value = ""
        elif port in args.clock:
            value = "shift_clk"
        elif port in holds:
            value = f"{width}'b{holds[port]}" if width == 1 else f"{{{width}{{1'b{holds[port]}}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"  .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(args.output).write_text("\n".join(lines) + "\n")

    print(f"scan_shift_tb: {count} chains, {sum(len(chain) for chain in chains.values())} flops, "
          f"longest {max(len(chain) for chain in chains.values())}")


if __name__ == "__main__":
    main()
