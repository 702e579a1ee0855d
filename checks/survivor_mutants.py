#!/usr/bin/env python3
# Mutant copies for the survivor proofs

import argparse
import sys
from pathlib import Path

# name: (source, module, line, original text, replacement)
CHANGES = {
    # mutant 30 and its seen-to-fail partner, on lane 2 only
    "length_one": ("rtl/capture_merger.sv", "capture_merger", 112,
                          "(record_length == 10'd1)",
                          "(record_length == ((c == 2) ? 10'd0 : 10'd1))"),
    "length_three": ("rtl/capture_merger.sv", "capture_merger", 112,
                            "(record_length == 10'd1)",
                            "(record_length == ((c == 2) ? 10'd3 : 10'd1))"),
    # mutant 27 and the term stuck at 0
    "pending_one": ("rtl/transaction_tracker.sv", "transaction_tracker", 543,
                            "&& !transaction_pending", "&& 1'b1"),
    "pending_zero": ("rtl/transaction_tracker.sv", "transaction_tracker", 543,
                             "&& !transaction_pending", "&& 1'b0"),
}


def write_copy(root, out_dir, name):
    source, module, line, original, replacement = CHANGES[name]
    lines = (root / source).read_text().splitlines(keepends=True)

    # Refuse a source that has moved, so that a copy never carries a different change
    text = lines[line - 1]
    if text.count(original) != 1:
        sys.exit(f"{source}:{line}: expected exactly one '{original}', found: {text.strip()}")
    lines[line - 1] = text.replace(original, replacement)

    header = f"module {module} ("
    starts = [index for index, entry in enumerate(lines) if entry.startswith(header)]
    if len(starts) != 1:
        sys.exit(f"{source}: module header '{header}' not found once")
    lines[starts[0]] = f"module {module}_{name} (\n"

    target = out_dir / f"{module}_{name}.sv"
    target.write_text("".join(lines))
    print(f"{target}: {source}:{line} '{original}' -> '{replacement}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("names", nargs="*", default=sorted(CHANGES))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        if name not in CHANGES:
            sys.exit(f"unknown change {name}")
        write_copy(args.root, args.out, name)


if __name__ == "__main__":
    main()
