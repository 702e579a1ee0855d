#!/usr/bin/env python3
"""Turn output ports of a flat netlist into wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

for port in args.port:
    # Drop the port from the module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_ports: {port} is not a port of {args.netlist}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    # Declare it as a wire instead
    text, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text)
    if count != 1:
        sys.exit(f"strip_ports: no single output declaration of {port}")
    print(f"strip_ports: {port} is now a wire", file=sys.stderr)

sys.stdout.write(text)
