#!/usr/bin/env python3
# Scan chain order

import argparse
import re
import sys
from collections import defaultdict

import settings as flow_settings


def serpentine(units, stripe):
    """Units ordered along horizontal stripes, west to east and back, from south to north."""
    def key(unit):
        row = int(unit["y"] // stripe)
        return (row, unit["x"] if row % 2 == 0 else -unit["x"])
    return sorted(units, key=key)


def cut(units, count):
    """Split ordered units into count chains of nearly equal flop counts."""
    total = sum(len(unit["flops"]) for unit in units)
    chains = [[] for _ in range(count)]
    placed = 0
    index = 0
    for unit in units:
        while index < count - 1 and placed >= round((index + 1) * total / count):
            index += 1
        chains[index].append(unit)
        placed += len(unit["flops"])
    return chains


def main():
    parser = argparse.ArgumentParser(description="Order the scan flops of each clock into balanced chains.")
    parser.add_argument("--flops", required=True, help="name, clock, x, y and partner of each scan flop")
    parser.add_argument("--out", required=True, help="chain, position and name of each flop")
    args = parser.parse_args()

    config = flow_settings.read()
    pattern = re.compile(config["SCAN_FIRST_STAGE"])

    def first_stage(name):
        return pattern.search(name.replace("\\", ""))

    stripe = config.number("SCAN_STRIPE")
    balance = config.number("SCAN_BALANCE")

    rows = [line.rstrip("\n").split("\t") for line in open(args.flops) if line.strip()]
    flops = {name: {"clock": clock, "x": float(x), "y": float(y), "partner": partner}
             for name, clock, x, y, partner in rows}

    # Synchronizer pairs travel as one unit
    units = defaultdict(list)
    taken = set()
    for name, flop in flops.items():
        partner = flop["partner"]
        if partner != "-" and partner in flops and flops[partner]["clock"] == flop["clock"] and partner not in taken:
            units[flop["clock"]].append({"flops": [name, partner], "x": flop["x"], "y": flop["y"]})
            taken.update((name, partner))
    for name, flop in flops.items():
        if name not in taken:
            units[flop["clock"]].append({"flops": [name], "x": flop["x"], "y": flop["y"]})
    pairs = sum(1 for group in units.values() for unit in group if len(unit["flops"]) == 2)
    print(f"scan: {len(flops)} flops, {pairs} synchronizer pairs kept together")

    failed = False
    with open(args.out, "w") as out:
        for clock, indexes in config.scan_domains().items():
            chains = cut(serpentine(units.get(clock, []), stripe), len(indexes))
            lengths = []
            for index, chain in zip(indexes, chains):
                if not chain:
                    sys.exit(f"scan: chain {index} of {clock} has no flops")

                # End each chain on a flop outside any synchronizer
                # A synchronizer's output is a reset or a crossing's control, and the scan-out wire to the
                # port, static in function mode, would hang on it (run cy's fe_clk chain ran 820 um from
                # its FIFO reset synchronizer to scan_out[16]).
                def closes(unit):
                    return len(unit["flops"]) == 1 and not first_stage(unit["flops"][0])

                if not closes(chain[-1]):
                    closing = [unit for unit in chain if closes(unit)]
                    if not closing:
                        sys.exit(f"scan: chain {index} holds only synchronizers")
                    chain.remove(closing[-1])
                    chain.append(closing[-1])
                names = [name for unit in chain for name in unit["flops"]]
                for position, name in enumerate(names):
                    out.write(f"{index}\t{position}\t{name}\n")
                lengths.append(len(names))
            spread = (max(lengths) - min(lengths)) / max(lengths)
            print(f"scan: {clock} chains {indexes[0]} to {indexes[-1]}: {min(lengths)} to {max(lengths)} flops"
                  f" (spread {spread:.1%})")
            if spread > balance:
                print(f"scan: {clock} chains differ by more than {balance:.0%}", file=sys.stderr)
                failed = True
    if failed:
        sys.exit(1)
    print(f"scan: wrote {args.out}")


if __name__ == "__main__":
    main()
