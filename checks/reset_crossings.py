#!/usr/bin/env python3
"""Reset-domain crossings in a gate-level netlist"""

import argparse
import re
import sys
from collections import defaultdict

RESET_PORTS = ("core_rst_n", "fe_rst_n", "reg_rst_n")
CLOCK_GATE_PINS = {"sg13g2_slgcp_1": ("CLK", "GCLK")}


def read_directions(paths):
    """Pin directions of every cell in the Liberty files"""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def split_bits(expression, widths):
    """Bit nets of a port connection"""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_concat(expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F_xz]+", expression):
        return ["<const>"]
    match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*(\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise ValueError(f"unparsed connection: {expression}")
    name, _, high, low = match.groups()
    if high is None:
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_concat(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path, top, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"module {top} not found")
    body = module.group(1)
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, re.findall(r"\d+", rng))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    drivers = {}
    instances = {}
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            left = split_bits(match.group(1), None)
            right = split_bits(match.group(2), None)
            for target, source in zip(left, right):
                drivers[target] = ("<assign>", source)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "reg", "module"):
            continue
        cell, name, connections = match.groups()
        if cell not in directions:
            raise ValueError(f"cell {cell} of {name} has no Liberty view")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:[^()])*)\)", connections):
            if not net.strip():
                continue
            bits = split_bits(net, None)
            cell_pins = directions[cell]
            if pin in cell_pins:
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = bit
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[cell].get(pin, directions[cell].get(base))
            if direction is None:
                raise ValueError(f"pin {pin} of cell {cell} has no direction")
            if direction == "output":
                drivers[net] = (name, pin)
    return ports, instances, drivers


def is_flop(cell):
    return cell.startswith("sg13g2_dfrbp") or cell.startswith("sg13g2_sdfrbp")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lib)
    ports, instances, drivers = read_netlist(args.netlist, args.top, directions)
    flops = {name for name, (cell, _) in instances.items() if is_flop(cell)}
    print(f"reset crossings: {len(instances)} instances, {len(flops)} flops read from {args.netlist}")

    sys.setrecursionlimit(100000)

    # Clock root of a net, through buffers, inverters and clock gates
    def clock_root(net, seen=()):
        driver = drivers.get(net)
        if driver is None:
            if net in ports:
                return net
            raise ValueError(f"clock net {net} has no driver")
        name, pin = driver
        if name == "<assign>":
            return clock_root(pin)
        cell, pins = instances[name]
        if cell in CLOCK_GATE_PINS:
            return clock_root(pins[CLOCK_GATE_PINS[cell][0]])
        inputs = [p for p in pins if directions[cell].get(p) == "input"]
        if len(inputs) != 1:
            raise ValueError(f"clock net {net} passes {cell} {name} with {len(inputs)} inputs")
        return clock_root(pins[inputs[0]])

    # Resets that reach a net asynchronously
    reset_memo = {}

    def resets_of_net(net):
        if net in reset_memo:
            return reset_memo[net]
        reset_memo[net] = frozenset()
        result = set()
        driver = drivers.get(net)
        if net == "<const>":
            pass
        elif driver is None:
            if net in RESET_PORTS:
                result.add(net)
            elif net not in ports:
                raise ValueError(f"net {net} has no driver")
        else:
            name, pin = driver
            if name == "<assign>":
                result |= resets_of_net(pin)
            else:
                cell, pins = instances[name]
                if is_flop(cell):
                    result |= flop_resets(name)
                elif cell.startswith("RM_IHPSG13"):
                    pass
                else:
                    for input_pin, input_net in pins.items():
                        if directions[cell].get(input_pin) == "input":
                            result |= resets_of_net(input_net)
        reset_memo[net] = frozenset(result)
        return reset_memo[net]

    flop_reset_memo = {}

    def flop_resets(name):
        if name not in flop_reset_memo:
            flop_reset_memo[name] = frozenset()
            cell, pins = instances[name]
            flop_reset_memo[name] = resets_of_net(pins["RESET_B"])
        return flop_reset_memo[name]

    # Source flops in the combinational cone of a net, by clock and reset
    cone_memo = {}

    def cone(net):
        if net in cone_memo:
            return cone_memo[net]
        cone_memo[net] = {}
        sources = {}
        driver = drivers.get(net)
        if driver is not None:
            name, pin = driver
            if name == "<assign>":
                sources.update(cone(pin))
            else:
                cell, pins = instances[name]
                if is_flop(cell):
                    key = (clock_of[name], flop_resets(name))
                    sources[key] = name
                elif cell.startswith("RM_IHPSG13") or cell in CLOCK_GATE_PINS:
                    pass
                else:
                    for input_pin, input_net in pins.items():
                        if directions[cell].get(input_pin) == "input":
                            for key, example in cone(input_net).items():
                                sources.setdefault(key, example)
        cone_memo[net] = sources
        return sources

    clock_of = {name: clock_root(instances[name][1]["CLK"]) for name in flops}

    crossings = defaultdict(list)
    unjudged = 0
    for name in sorted(flops):
        own = flop_resets(name)
        if not own:
            unjudged += 1
            continue
        for (clock, resets), source in cone(instances[name][1]["D"]).items():
            if clock != clock_of[name]:
                continue
            extra = resets - own
            if extra:
                crossings[(clock, tuple(sorted(own)), tuple(sorted(resets)))].append((name, source))

    lines = []
    for (clock, own, resets), pairs in sorted(crossings.items()):
        lines.append(f"clock {clock}: {len(pairs)} flops reset by {', '.join(own)} take flops also reset by "
                     f"{', '.join(sorted(set(resets) - set(own)))}")
        for flop, source in pairs[:12]:
            lines.append(f"  {flop} <- {source}")
        if len(pairs) > 12:
            lines.append(f"  ... {len(pairs) - 12} more")
    total = sum(len(pairs) for pairs in crossings.values())
    lines.append(f"{len(flops)} flops, {unjudged} without an asynchronous reset not judged, "
                 f"{total} flops take a flop of their clock that another reset clears")
    verdict = "FAIL" if total else "PASS"
    lines.append(f"reset crossings: {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
