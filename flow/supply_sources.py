#!/usr/bin/env python3
"""Supply feed points for the sign-off drop analysis"""

import argparse
import json
import re
import sys


def read_straps(def_path, layer):
    """Return {net: [(x0, x1, y0, y1) in um]} of the vertical supply pin shapes on layer."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    straps = {}
    for entry in pins.split(";"):
        head = re.search(r"- \S+ \+ NET (\S+) \+ SPECIAL .*\+ USE (POWER|GROUND)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not head or not place:
            continue
        origin_x, origin_y = int(place[1]), int(place[2])
        pattern = rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for box in re.findall(pattern, entry):
            x0, y0, x1, y1 = (int(value) for value in box)
            if y1 - y0 > x1 - x0:
                straps.setdefault(head[1], []).append(((origin_x + x0) / units, (origin_x + x1) / units,
                                                       (origin_y + y0) / units, (origin_y + y1) / units))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose supply pins are the straps")
    parser.add_argument("--geometry", required=True, help="geometry.json of the floorplan stage")
    parser.add_argument("--out", required=True, help="TOML file to write")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=200.0, help="chip grid pitch per net (um)")
    parser.add_argument("--offset", action="append", default=[], metavar="NET=Y",
                        help="first line of a net above the die's south edge (um)")
    parser.add_argument("--per-line", type=int, default=4)
    options = parser.parse_args()

    offsets = {net: float(y) for net, y in (item.split("=") for item in options.offset or ["VDD=100", "VSS=200"])}
    die = json.load(open(options.geometry))["die"]
    straps = read_straps(options.def_path, options.layer)

    lines = ["# Feed points of the chip's TopMetal2 grid on the block's supply straps",
             f"# Written by flow/supply_sources.py from the straps of {options.def_path}:",
             f"# lines every {options.pitch:g} um per net, "
             + ", ".join(f"{net} from y = {y:g} um" for net, y in offsets.items()),
             "", "[power]"]
    for net, first in offsets.items():
        if net not in straps:
            sys.exit(f"supply_sources: {options.def_path} has no {options.layer} straps of {net}")
        rows = []
        for x0, x1, y0, y1 in sorted(straps[net]):
            y = first
            while y <= die[3]:
                if y0 <= y <= y1:
                    rows.append(f'["{options.layer}", {round((x0 + x1) / 2, 3):g}, {y:g}]')
                y += options.pitch
        if not rows:
            sys.exit(f"supply_sources: no grid line of {net} crosses its straps")
        lines.append(f"sources.{net} = [")
        for start in range(0, len(rows), options.per_line):
            lines.append("    " + ", ".join(rows[start:start + options.per_line]) + ",")
        lines.append("]")
        print(f"supply_sources: {net} fed at {len(rows)} points on {len(straps[net])} straps")

    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"supply_sources: wrote {options.out}")


if __name__ == "__main__":
    main()
