#!/usr/bin/env python3
# =============================================================================
# remove_port.py
# Turns output ports of a netlist's top into wires
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);",
                       text, re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"remove_port: module {args.top} not found in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_port: module {args.top} has no end")

    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_port: {port} is not a port of {args.top}")
        ports.remove(port)

        # The declaration becomes a wire, unless the netlist declares both.
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.MULTILINE)
        if not declaration.search(body):
            sys.exit(f"remove_port: {port} is not declared as an output")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;",
                          re.MULTILINE)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: match.group(1) + "wire"
                                   + match.group(2).replace("wire", "", 1) + port + ";",
                                   body, count=1)

    header_text = f"module {args.top}(" + ", ".join(ports) + ");"
    with open(args.output, "w") as result:
        result.write(text[:header.start()] + header_text + body + text[body_end:])


if __name__ == "__main__":
    main()
