#!/usr/bin/env python3
# Cell area by class

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import read_lef_sizes

# Classes by instance name first, since the flow and the repair steps name what they add, then by master
NAMED = [
    ("clock tree", re.compile(r"^(clkbuf_|clknet_|sram_clock_|bank_clock_|capture_tap_|capture_clock_|register_delay_)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split)\d")),
    ("reset and scan-enable trees", re.compile(r"^(scan_)?tree_")),
]
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
SKIPPED = re.compile(r"^sg13g2_(fill|decap)")


def classify(name, master):
    plain = name.replace("\\", "")
    for label, pattern in NAMED:
        if pattern.search(plain):
            return label
    if REGISTER.search(master):
        return "registers"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of each stage's layout by class.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--free-area", type=float, required=True, help="core area outside the SRAMs, um2")
    parser.add_argument("defs", nargs="+", help="STAGE=DEF pairs")
    args = parser.parse_args()

    sizes, _ = read_lef_sizes(args.lef)
    areas = {name: width * height for name, (width, height) in sizes.items()}
    order = ["registers", "logic", "clock tree", "repair buffers", "hold buffers", "reset and scan-enable trees",
             "antenna diodes"]
    for pair in args.defs:
        stage, path = pair.split("=", 1)
        text = Path(path).read_text()
        start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"area: no COMPONENTS section in {path}")
        cells, totals = Counter(), Counter()
        for match in re.finditer(r"\n\s*- (\S+) (\S+)", text[start:end]):
            name, master = match.groups()
            if SKIPPED.search(master) or master.startswith("RM_"):
                continue
            if master not in areas:
                sys.exit(f"area: no LEF size for {master} ({name})")
            label = classify(name, master)
            cells[label] += 1
            totals[label] += areas[master]
        total = sum(totals.values())
        print(f"stage {stage}: {total:.0f} um2 of cells, {total / args.free_area:.2%} of {args.free_area:.0f} um2")
        for label in order:
            if cells[label]:
                print(f"  {label:28s} {cells[label]:7d} cells {totals[label]:10.0f} um2 {totals[label] / total:6.1%}")


if __name__ == "__main__":
    main()
