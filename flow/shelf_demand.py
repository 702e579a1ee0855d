#!/usr/bin/env python3
# Vertical demand over the SRAM shelves

import argparse
import json
import re
from collections import defaultdict


def read_def(path):
    """Place of every component and the components of every net, in um."""
    places, nets = {}, defaultdict(list)
    section = None
    scale = 1000.0
    current = None
    component = re.compile(r"^-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(text)
                if match:
                    places[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                    if name in places:
                        nets[current].append(places[name])
                if ";" in text:
                    current = None
    return nets


def read_guides(path, lines, scale=1000.0):
    """For each line y, the vertical guide boxes that cross it, as (layer, x0, x1) with one entry a net."""
    crossing = {y: [] for y in lines}
    net = None
    seen = set()
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if len(fields) == 1 and fields[0] not in "()":
                net, seen = fields[0], set()
            elif len(fields) == 5:
                x0, y0, x1, y1 = (int(v) / scale for v in fields[:4])
                for y in lines:
                    if y0 < y < y1 and (y, fields[4]) not in seen:
                        seen.add((y, fields[4]))
                        crossing[y].append((fields[4], x0, x1))
    return crossing


def main():
    parser = argparse.ArgumentParser(description="Count the nets that must cross a shelf away from the west column.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--guide", help="global routes, to count the wires that cross each shelf")
    args = parser.parse_args()

    geometry = json.load(open(args.geometry))
    shelf_x = geometry["shelf_x"]
    nets = read_def(args.def_file)
    print(f"shelf_demand: {len(nets)} nets read from {args.def_file}")

    # Shelf centre lines
    shelves = []
    for band in geometry["bands"]:
        shelves.append((band["channel"], "lower", (band["y0"] + band["tracker"][0]) / 2))
        shelves.append((band["channel"], "upper", (band["tracker"][1] + band["y1"]) / 2))

    # Count, for each shelf, the nets whose pins lie on both sides of its centre line
    for band in geometry["bands"]:
        for name, line_y in (("lower", (band["y0"] + band["tracker"][0]) / 2),
                             ("upper", (band["tracker"][1] + band["y1"]) / 2)):
            crossing = east = 0
            for pins in nets.values():
                if len(pins) < 2:
                    continue
                ys = [y for _, y in pins]
                if min(ys) < line_y < max(ys):
                    crossing += 1
                    if min(x for x, _ in pins) >= shelf_x:
                        east += 1
            print(f"shelf_demand: band {band['channel']} {name} shelf (y = {line_y:.0f} um): {crossing} nets cross,"
                  f" {east} of them with every pin east of the west column")


    # Count the global routes across each shelf: in the west column, in the channel and over the banks
    if args.guide:
        banks = sorted({m["x"] for m in geometry["macros"] if "g_bank" in m["name"]})
        bank_w = next(m["w"] for m in geometry["macros"] if "g_bank" in m["name"])
        channel = (banks[0] + bank_w, banks[1])
        crossing = read_guides(args.guide, [y for _, _, y in shelves])
        for band, name, y in shelves:
            counts = defaultdict(int)
            for layer, x0, x1 in crossing[y]:
                middle = (x0 + x1) / 2
                place = "west" if middle < shelf_x else "channel" if channel[0] <= middle <= channel[1] else "banks"
                counts[(place, layer)] += 1
            summary = ", ".join(f"{place} {layer} {count}" for (place, layer), count in sorted(counts.items()))
            print(f"shelf_demand: band {band} {name} shelf, global routes across: {summary}")


if __name__ == "__main__":
    main()
