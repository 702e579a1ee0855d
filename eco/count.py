#!/usr/bin/env python3
# ECO instance count

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from own_checks import CellAreas, left_out  # noqa: E402

CLOCKS = ("core_clk", "fe_clk", "reg_clk")
TREE_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d|s?lgcp|mux[24])_")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.M | re.S)}
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def read_sequential(paths):
    """Cells of the Liberty files that hold a flip-flop, a latch or a clock gate."""
    cells = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\b", line):
                    cells.add(cell)
    return cells


def read_def(path):
    """Instances with master and place, and the instance pins of each net."""
    instances = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    name, master = found.groups()
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                    x, y, orient = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None,) * 3
                    instances[name.replace("\\", "")] = (master, x, y, orient)
            elif section == "nets":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1).replace("\\", "")
                    nets[net] = []
                if net is None:
                    continue
                head = line.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[net].append((inst.replace("\\", ""), pin))
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
    return instances, nets


def clock_tree(instances, nets, masters):
    """Cells, nets and sinks of the clock network, walked from the clock ports."""
    pin_nets = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = name
    cells, tree_nets, sinks = {}, {}, {}
    queue = [clock for clock in CLOCKS if clock in nets]
    while queue:
        net = queue.pop()
        if net in tree_nets:
            continue
        tree_nets[net] = sorted(f"{inst}/{pin}" for inst, pin in nets[net])
        for inst, pin in nets[net]:
            if inst == "PIN" or inst not in instances:
                continue
            master = instances[inst][0]
            pins = masters.get(master, {}).get("pins", {})
            if pins.get(pin) != "INPUT":
                continue
            if TREE_MASTER.match(master):
                cells[inst] = instances[inst]
                for output, direction in pins.items():
                    if direction == "OUTPUT" and (inst, output) in pin_nets:
                        queue.append(pin_nets[(inst, output)])
            else:
                sinks[inst] = instances[inst]
    return cells, tree_nets, sinks


def is_filler(master, masters):
    return left_out(master, masters.get(master, {}).get("class", ""))


def region(x_um, y_um, geometry):
    """Floorplan region of a place: a channel band, the north strip or the south strip."""
    if geometry is None or x_um is None:
        return "unknown"
    if y_um >= geometry["north"][0]:
        return "north strip"
    for band in geometry["bands"]:
        if band["y0"] <= y_um < band["y1"]:
            side = "west column" if x_um < geometry["shelf_x"] else "band"
            return f"channel {band['channel']} {side}"
    if y_um < geometry["south_top"]:
        return "south strip"
    return "between bands"


def unit(name, nets_of, nets, depth=3):
    """Design unit of an instance: from its own name, or else from the nearest named neighbour."""
    def from_name(text):
        parts = text.split(".")
        return ".".join(parts[:2]) if len(parts) > 2 else (parts[0] if len(parts) == 2 else None)
    seen = {name}
    ring = [name]
    for _ in range(depth + 1):
        found = Counter(re.sub(r"\[\d+\]", "[*]", from_name(inst)) for inst in ring if from_name(inst))
        if found:
            return found.most_common(1)[0][0]
        following = []
        for inst in ring:
            for net in nets_of.get(inst, ()):
                for other, _ in nets.get(net, ()):
                    if other != "PIN" and other not in seen:
                        seen.add(other)
                        following.append(other)
        ring = following
    return "unnamed logic"


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's routed DEF with its base.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--geometry", help="floorplan geometry of the base, for the regions of the changes")
    parser.add_argument("--max-share", type=float, default=0.03)
    parser.add_argument("--hold-pattern", default=r"^hold\d+$", help="names of the hold buffers")
    parser.add_argument("--hold-max", type=float, required=True, help="hold-buffer share of the cell area")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(f"eco-count: {text}", flush=True)
        lines.append(text)

    inputs = [args.base, args.eco] + args.lef + args.liberty + ([args.geometry] if args.geometry else [])
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        say(f"FAIL {len(missing)} inputs do not exist, first {missing[0]}")
        return 1
    masters = read_lef(args.lef)
    sequential = read_sequential(args.liberty) if args.liberty else \
        {m for m in masters if re.match(r"^sg13g2_(s?df|dl[hl]|s?lgcp)", m)}
    say(f"{len(sequential)} flip-flop, latch and clock gate masters")
    say(f"reading {args.base}")
    base, base_nets = read_def(args.base)
    say(f"reading {args.eco}")
    eco, eco_nets = read_def(args.eco)
    if not base or not eco:
        say("FAIL a DEF has no COMPONENTS section")
        return 1
    unknown = {m for m, *_ in list(base.values()) + list(eco.values()) if m not in masters}
    if unknown:
        say(f"FAIL {len(unknown)} masters have no LEF, first {sorted(unknown)[0]}")
        return 1

    # Fillers are taken out and put back around every change, so they are left out of the counts
    base_cells = {n: v for n, v in base.items() if not is_filler(v[0], masters)}
    eco_cells = {n: v for n, v in eco.items() if not is_filler(v[0], masters)}
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = set(base_cells) & set(eco_cells)
    resized = sorted(n for n in kept if base_cells[n][0] != eco_cells[n][0])
    moved = sorted(n for n in kept if base_cells[n][0] == eco_cells[n][0] and base_cells[n][1:] != eco_cells[n][1:])
    count = len(base_cells)
    touched = len(added) + len(removed) + len(resized) + len(moved)

    say(f"base: {count} instances, fillers left out")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        say(f"{label}: {len(names)} ({len(names) / count:.3%})")
    shifted = sum(1 for n in resized if base_cells[n][1:] != eco_cells[n][1:])
    say(f"resized cells that also moved: {shifted}, counted once as resized")
    share = touched / count
    say(f"{'PASS' if share <= args.max_share else 'FAIL'} touched: {touched} ({share:.3%}, at most {args.max_share:.0%})")

    flops = [n for n in added if eco_cells[n][0] in sequential]
    say(f"{'PASS' if not flops else 'FAIL'} flip-flops, latches and clock gates added: {len(flops)}"
        + (f", first {flops[0]} ({eco_cells[flops[0]][0]})" if flops else ""))

    # Clock tree: the same cells in the same places, the same nets with the same pins, the same sinks
    base_tree = clock_tree(base, base_nets, masters)
    eco_tree = clock_tree(eco, eco_nets, masters)
    changes = []
    for kind, before, after in zip(("cell", "net", "sink"), base_tree, eco_tree):
        changes += [f"{kind} {n} changed or gone" for n in before if after.get(n) != before[n]]
        changes += [f"{kind} {n} new" for n in after if n not in before]
    say(f"clock tree of the base: {len(base_tree[0])} cells, {len(base_tree[1])} nets, {len(base_tree[2])} sinks")
    say(f"{'PASS' if not changes else 'FAIL'} clock tree cells, nets and sinks touched: {len(changes)}"
        + (f", first {changes[0]}" if changes else ""))

    # Hold buffers by the rule of the own checks, judged on the ECO only, and delay cells of any name
    sizes = {name: (master["area"], master["class"]) for name, master in masters.items()}
    areas = {label: CellAreas(((name, master) for name, (master, *_) in cells.items()), sizes, args.hold_pattern)
             for label, cells in (("base", base), ("ECO", eco))}
    say(f"base hold buffers: {areas['base'].hold_check(args.hold_max)[1]}")
    hold_ok, detail = areas["ECO"].hold_check(args.hold_max)
    say(f"{'PASS' if hold_ok else 'FAIL'} ECO hold buffers: {detail}")
    hold_name = re.compile(args.hold_pattern)
    for label, cells in (("base", base), ("ECO", eco)):
        delay = [master for name, (master, *_) in cells.items()
                 if not is_filler(master, masters) and (DELAY_MASTER.match(master) or hold_name.match(name))]
        delay_area = sum(masters[master]["area"] for master in delay)
        total = areas[label].cell_area
        say(f"{label}: {len(delay)} delay cells or hold buffers, {delay_area:.0f} um2 = {delay_area / total:.3%} "
            f"of {total:.0f} um2 of standard cells")

    # Where the changes went
    geometry = json.loads(Path(args.geometry).read_text()) if args.geometry else None
    dbu = 1000.0
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(args.eco).open().read(65536), re.M)
    if units:
        dbu = float(units.group(1))
    nets_of = {}
    for net, pins in eco_nets.items():
        for inst, _ in pins:
            nets_of.setdefault(inst, []).append(net)
    by_unit = Counter()
    by_region = Counter()
    for names, label in ((added, "added"), (resized, "resized"), (moved, "moved")):
        for name in names:
            master, x, y, _ = eco_cells[name]
            by_unit[(unit(name, nets_of, eco_nets), label)] += 1
            by_region[(region(x / dbu if x is not None else None, y / dbu if y is not None else None, geometry),
                       label)] += 1
    for title, table in (("unit", by_unit), ("region", by_region)):
        keys = sorted({key for key, _ in table}, key=lambda k: -sum(table[(k, l)] for l in ("added", "resized", "moved")))
        for key in keys:
            say(f"by {title}: {key}: added {table[(key, 'added')]}, resized {table[(key, 'resized')]}, "
                f"moved {table[(key, 'moved')]}")

    failed = share > args.max_share or flops or changes or not hold_ok
    say("FAIL" if failed else "PASS")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
