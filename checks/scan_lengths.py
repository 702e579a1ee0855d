#!/usr/bin/env python3
# Scan chain lengths

import argparse
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 18


def main():
    parser = argparse.ArgumentParser(description="Write the chain lengths of a stitch order as simulator plusargs.")
    parser.add_argument("--chains", required=True, help="stitch order: chain, position, flop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"scan-lengths: reading {args.chains}")
    positions = defaultdict(set)
    for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"scan-lengths: FAIL, line {number} is not chain, position and flop: {line!r}")
        positions[int(fields[0])].add(int(fields[1]))

    # Every chain must run from position 0 without a gap
    lengths = []
    for chain in range(CHAINS):
        found = positions.get(chain, set())
        if found != set(range(len(found))) or not found:
            sys.exit(f"scan-lengths: FAIL, chain {chain} has positions {min(found, default=None)} to "
                     f"{max(found, default=None)} with {len(found)} flops")
        lengths.append(len(found))
    extra = sorted(set(positions) - set(range(CHAINS)))
    if extra:
        sys.exit(f"scan-lengths: FAIL, chains {extra} are beyond the {CHAINS} ports")

    Path(args.out).write_text("".join(f"+length{chain}={length}\n" for chain, length in enumerate(lengths)))
    print(f"scan-lengths: {sum(lengths)} flops, chains of {lengths}")
    print(f"scan-lengths: wrote {args.out}")


if __name__ == "__main__":
    main()
