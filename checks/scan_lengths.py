#!/usr/bin/env python3
# Scan chain lengths

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 18
SCAN_DATA_PIN = "SCD"
FLOP_OUTPUT = "Q"

# Cells a scan path may pass through between two flops: buffers, delay cells and inverters
PASS_MASTER = re.compile(r"^sg13g2_(buf|dlygate4sd\d|inv)_\d+$")


def fail(text):
    print(f"scan-lengths: FAIL, {text}", flush=True)
    sys.exit(1)


def plain(name):
    """Instance or net name without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_order(path):
    """Flops of each chain by position from the stitch order."""
    positions = defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"line {number} of {path} is not chain, position and flop: {line!r}")
        positions[int(fields[0])][int(fields[1])] = plain(fields[2])
    return positions


def read_pins(paths):
    """Output pins of every cell in the LEF files."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            outputs[name] = {pin for pin, direction in
                             re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.M | re.S)
                             if direction == "OUTPUT"}
    return outputs


def read_netlist(path, outputs):
    """Master and pin connections of every instance, and the driver of every net."""
    instances = {}
    drivers = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master == "module" or master not in outputs:
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
    return instances, drivers


def trace_chains(instances, drivers):
    """Chains of the netlist, traced back from each scan data pin and each scan output."""
    def source(net, start):
        inverted = False
        seen = set()
        while True:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                return ("port", int(port.group(1))), inverted
            if net not in drivers or net in seen:
                fail(f"the scan path into {start} stops at net {net}, which no cell drives")
            seen.add(net)
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_DATA_PIN in pins and pin == FLOP_OUTPUT:
                return ("flop", name), inverted
            if not PASS_MASTER.match(master):
                fail(f"the scan path into {start} passes {name} ({master}), which is not a buffer or inverter")
            inverted ^= master.startswith("sg13g2_inv_")
            net = pins["A"]

    following = {}
    heads = {}
    flops = [name for name, (_, pins) in instances.items() if SCAN_DATA_PIN in pins]
    for flop in flops:
        (kind, origin), inverted = source(instances[flop][1][SCAN_DATA_PIN], flop)
        if inverted:
            fail(f"the scan path into {flop} inverts")
        if kind == "port":
            if origin in heads:
                fail(f"scan_in[{origin}] feeds both {heads[origin]} and {flop}")
            heads[origin] = flop
        elif origin in following:
            fail(f"{origin} feeds the scan data of both {following[origin]} and {flop}")
        else:
            following[origin] = flop

    chains = {}
    for chain in range(CHAINS):
        (kind, tail), inverted = source(f"scan_out[{chain}]", f"scan_out[{chain}]")
        if kind != "flop" or inverted:
            fail(f"scan_out[{chain}] is not driven by a flop through buffers")
        if chain not in heads:
            fail(f"scan_in[{chain}] feeds no flop")
        order = [heads[chain]]
        while order[-1] != tail:
            if order[-1] not in following or len(order) > len(flops):
                fail(f"chain {chain} does not reach {tail}, the flop before scan_out[{chain}], from {order[0]}")
            order.append(following[order[-1]])
        chains[chain] = order
    return chains, len(flops)


def main():
    parser = argparse.ArgumentParser(description="Write the chain lengths of a stitch order as simulator plusargs.")
    parser.add_argument("--chains", required=True, help="stitch order: chain, position, flop")
    parser.add_argument("--netlist", help="also trace the chains of this netlist and compare them with the order")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for the pin directions of --netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order_file = Path(args.chains)
    if not order_file.is_file():
        fail(f"no stitch order at {order_file}")
    print(f"scan-lengths: reading {order_file}", flush=True)
    positions = read_order(order_file)

    # Every chain must run from position 0 without a gap
    lengths = []
    for chain in range(CHAINS):
        found = set(positions.get(chain, {}))
        if found != set(range(len(found))) or not found:
            fail(f"chain {chain} has positions {min(found, default=None)} to {max(found, default=None)} "
                 f"with {len(found)} flops")
        lengths.append(len(found))
    extra = sorted(set(positions) - set(range(CHAINS)))
    if extra:
        fail(f"chains {extra} are beyond the {CHAINS} ports")

    # Trace the netlist's chains flop by flop
    if args.netlist:
        netlist = Path(args.netlist)
        missing = [str(path) for path in [netlist] + [Path(lef) for lef in args.lef] if not path.is_file()]
        if not args.lef or missing:
            fail(f"tracing needs the netlist and the cell LEF, missing {missing or ['--lef']}")
        print(f"scan-lengths: tracing the chains of {netlist}", flush=True)
        instances, drivers = read_netlist(netlist, read_pins(args.lef))
        chains, flop_count = trace_chains(instances, drivers)
        differ = 0
        for chain in range(CHAINS):
            expected = [positions[chain][position] for position in range(lengths[chain])]
            traced = chains[chain]
            if traced != expected:
                differ += 1
                first = next((index for index, pair in enumerate(zip(traced, expected)) if pair[0] != pair[1]),
                             min(len(traced), len(expected)))
                print(f"scan-lengths: chain {chain} differs at position {first}: netlist "
                      f"{traced[first] if first < len(traced) else 'end'}, order "
                      f"{expected[first] if first < len(expected) else 'end'} ({len(traced)} against "
                      f"{len(expected)} flops)", flush=True)
        stitched = sum(len(order) for order in chains.values())
        if stitched != flop_count:
            fail(f"{flop_count - stitched} of the netlist's {flop_count} scan flops are on no chain")
        if differ:
            fail(f"{differ} of {CHAINS} chains of {netlist} differ from {order_file}")
        print(f"scan-lengths: PASS, the {CHAINS} chains of {netlist} ({flop_count} flops) follow the stitch order",
              flush=True)

    Path(args.out).write_text("".join(f"+length{chain}={length}\n" for chain, length in enumerate(lengths)))
    print(f"scan-lengths: {sum(lengths)} flops, chains of {lengths}")
    print(f"scan-lengths: wrote {args.out}")


if __name__ == "__main__":
    main()
