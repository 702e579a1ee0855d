#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import channels
import settings as flow_settings

FRONT_DEPTH = 20.0
REPEATER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$")


def repeater_output(master):
    """Output pin of a buffer, inverter or delay cell, or None for any other cell."""
    if not REPEATER.match(master):
        return None
    return "Y" if "_inv_" in master else "X"


class Def:
    """The parts of a placed DEF that the check reads."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(count), float(step) / self.dbu) for x, y, count, step in
                     re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", text, re.M)]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[unescape(name)] = (master, float(x) / self.dbu, float(y) / self.dbu, orient, status)
            else:
                self.components[unescape(name)] = (master, None, None, None, "UNPLACED")
        self.pins = {}
        self.pin_layers = set()
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            self.pin_layers.update(layers)
            if place:
                self.pins[name] = (float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu)
            else:
                self.pins[name] = None
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.special = "\n".join(self.section(text, "SPECIALNETS"))
        self.net_text = "\n".join(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def core(self, row_height):
        """Core box from the rows, which are cut around the macros but keep the core's extent."""
        return [min(x for x, _, _, _ in self.rows), min(y for _, y, _, _ in self.rows),
                max(x + count * step for x, _, count, step in self.rows),
                max(y for _, y, _, _ in self.rows) + row_height]


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"check: {name}: {'PASS' if ok else 'FAIL'} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    config = flow_settings.read()
    limits = tomllib.loads(config.path("LIMITS_FILE").read_text())
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    libs = Path(config["PLATFORM_LIBS"])
    bank_master, capture_master = config["BANK_MASTER"], config["CAPTURE_MASTER"]
    sizes, classes = read_lef_sizes([libs / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                                     libs / f"sg13g2_sram/lef/{bank_master}.lef",
                                     libs / f"sg13g2_sram/lef/{capture_master}.lef"])
    print(f"check: reading {args.def_file}")
    design = Def(args.def_file)
    check = Checker()

    # Outline
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    area_max = goals["die_area_um2"]["max"]
    check.report("die area", width * height <= area_max,
                 f"{width:.2f} x {height:.2f} um = {width * height / 1e6:.3f} mm2 (limit {area_max / 1e6:.3f})")
    aspect = goals["die_aspect"]
    ratio = height / width
    check.report("aspect", aspect["min"] <= ratio <= aspect["max"],
                 f"height / width {ratio:.4f} (limit {aspect['min']} to {aspect['max']})")

    # Cells and macros
    macros, cells, unplaced = [], [], []
    for name, (master, x, y, orient, status) in design.components.items():
        if master not in sizes:
            check.report(f"master {master}", False, "has no LEF size")
            continue
        w, h = sizes[master]
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        entry = {"name": name, "master": master, "box": [x, y, round(x + w, 3), round(y + h, 3)], "orient": orient}
        if classes[master].startswith("BLOCK"):
            macros.append(entry)
        elif not re.search(r"fill|decap", master):
            cells.append(entry)
    check.report("placement", not unplaced, f"{len(unplaced)} unplaced cells" + (f", first {unplaced[0]}" if unplaced else ""))

    core = design.core(sizes["sg13g2_inv_1"][1])
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    macro_area = sum(box_area(m["box"]) for m in macros)
    cell_area = sum(box_area(c["box"]) for c in cells)
    free = core_w * core_h - macro_area
    util = cell_area / free
    target = config.number("UTIL_ROUTED")
    projected = util * (1 + config.number("AFTER_PLACE_GROWTH"))
    tolerance = config.number("UTIL_TOLERANCE")
    check.report("utilization", abs(projected - target) <= tolerance,
                 f"{cell_area:.0f} um2 of cells in {free:.0f} um2 outside the SRAMs = {util:.1%} placed,"
                 f" {projected:.1%} projected after the clock tree (target {target:.0%} +/- {tolerance:.0%})")

    # SRAMs inside the core and apart
    count = {bank_master: 16, capture_master: 4}
    for master, wanted in count.items():
        found = sum(1 for m in macros if m["master"] == master)
        check.report(f"{master} count", found == wanted, f"{found} placed (expected {wanted})")
    outside = [m["name"] for m in macros if not (core[0] - 0.01 <= m["box"][0] and m["box"][2] <= core[2] + 0.01
                                                 and core[1] - 0.01 <= m["box"][1] and m["box"][3] <= core[3] + 0.01)]
    check.report("SRAMs in the core", not outside, f"{len(outside)} outside" + (f": {outside[0]}" if outside else ""))
    overlapping = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlap(a["box"], b["box"])]
    check.report("SRAM overlaps", not overlapping, f"{len(overlapping)} pairs")

    # Routing channel between the SRAMs of each row
    channel_min = config.number("SHELF_CHANNEL")
    rows = defaultdict(list)
    for macro in macros:
        rows[macro["box"][1]].append(macro)
    for y, row in sorted(rows.items()):
        row.sort(key=lambda m: m["box"][0])
        gaps = [right["box"][0] - left["box"][2] for left, right in zip(row, row[1:])]
        check.report(f"shelf channel at y = {y:.2f}", all(gap >= channel_min - 0.5 for gap in gaps),
                     f"{len(row)} SRAMs, channels of {', '.join(f'{gap:.2f}' for gap in gaps) or 'none'} um"
                     f" (at least {channel_min:.0f})")

    # SRAMs apart by both halos, since abutted macros break the kit's Metal2 and n-well spacing rules along
    # the shared edge
    def spacing(a, b):
        dx = max(a["box"][0] - b["box"][2], b["box"][0] - a["box"][2], 0)
        dy = max(a["box"][1] - b["box"][3], b["box"][1] - a["box"][3], 0)
        return max(dx, dy)

    closest = min(((spacing(a, b), a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]),
                  default=None)
    apart = config.number("MACRO_HALO") * 2
    if closest:
        check.report("SRAM spacing", closest[0] >= apart - 0.01,
                     f"closest pair {closest[0]:.2f} um apart (at least {apart:.0f}): {closest[1]} and {closest[2]}")

    # Keep-outs: no cell in an SRAM or its halo
    halo = config.number("MACRO_HALO")
    grown = [[m["box"][0] - halo + 0.01, m["box"][1] - halo + 0.01, m["box"][2] + halo - 0.01, m["box"][3] + halo - 0.01]
             for m in macros]
    intruders = [c["name"] for c in cells if any(overlap(c["box"], g) for g in grown)]
    check.report("keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo} um of an SRAM" + (f", first {intruders[0]}" if intruders else ""))

    # Orientation: each SRAM's pin edge faces a free channel and, across it, an SRAM facing back
    def pin_side(macro):
        return {"N": "S", "FS": "N"}.get(macro["orient"])

    def front(macro):
        box = macro["box"]
        if pin_side(macro) == "S":
            return [box[0], box[1] - FRONT_DEPTH, box[2], box[1]]
        return [box[0], box[3], box[2], box[3] + FRONT_DEPTH]

    for macro in macros:
        side = pin_side(macro)
        if side is None:
            check.report(f"orientation {macro['name']}", False, f"{macro['orient']} turns the pin edge sideways")
            continue
        blocked = [m["name"] for m in macros if m is not macro and overlap(front(macro), m["box"])]
        box = macro["box"]
        across = [m for m in macros if m is not macro and m["box"][0] < box[2] and box[0] < m["box"][2]
                  and ((side == "N" and m["box"][1] >= box[3]) or (side == "S" and m["box"][3] <= box[1]))]
        facing = None
        if across:
            facing = min(across, key=lambda m: m["box"][1] - box[3] if side == "N" else box[1] - m["box"][3])
        ok = not blocked and facing is not None and pin_side(facing) == ("S" if side == "N" else "N")
        detail = f"{macro['orient']}, pins face {'north' if side == 'N' else 'south'}"
        detail += f" toward {facing['name']}" if facing else " toward no SRAM"
        if blocked:
            detail += f", blocked by {blocked[0]}"
        check.report(f"orientation {macro['name']}", ok, detail)

    # Channel bands from the banks, and how full they are
    channel_pattern = re.compile(config["CHANNEL_PATTERN"])
    labels = channels.label(list(design.components), [[inst for inst, _ in terms if inst != "PIN"]
                                                      for terms in design.nets.values()],
                            config["CHANNEL_PATTERN"], channels.outer_regions(config))
    budget_max = config.number("REGION_UTIL_MAX")
    members_min = config.number("REGION_MEMBERS_MIN")
    for channel in range(4):
        banks = [m for m in macros if m["master"] == bank_master and channel_pattern.search(m["name"])
                 and int(channel_pattern.search(m["name"]).group(1)) == channel]
        if len(banks) != 4:
            check.report(f"channel {channel} band", False, f"{len(banks)} banks found")
            continue
        west = min(b["box"][0] for b in banks)
        lower = [b for b in banks if pin_side(b) == "N"]
        upper = [b for b in banks if pin_side(b) == "S"]
        bottom, top = min(b["box"][1] for b in banks), max(b["box"][3] for b in banks)
        boxes = [[core[0], bottom, west - halo, top]]
        if lower and upper:
            boxes.append([west, max(b["box"][3] for b in lower) + halo, core[2], min(b["box"][1] for b in upper) - halo])
        area = sum(box_area(b) for b in boxes)
        inside = [c for c in cells if any(overlap(c["box"], b) for b in boxes)]
        density = sum(box_area(intersection(c["box"], b)) for c in inside for b in boxes) / area
        own = [c for c in cells if labels.get(c["name"]) == channel]
        own_inside = sum(1 for c in own if any(overlap(c["box"], b) for b in boxes))
        check.report(f"channel {channel} region", density <= budget_max,
                     f"cells fill {density:.1%} of {area:.0f} um2 (limit {budget_max:.0%})")
        share = own_inside / len(own) if own else 0.0
        check.report(f"channel {channel} members", own and share >= members_min,
                     f"{own_inside} of {len(own)} channel cells inside the band ({share:.1%}, at least {members_min:.0%})")

    # Regions outside the bands, from the floorplan geometry beside the DEF
    geometry_file = Path(args.def_file).parent / "geometry.json"
    if not geometry_file.exists():
        check.report("outer regions", False, f"{geometry_file} is missing")
    else:
        geometry = json.loads(geometry_file.read_text())
        # A region's members are the cells that its pattern names, since repair buffers on the wires that
        # leave it take its label by vote but belong where the wire runs
        for region, region_pattern in channels.outer_regions(config):
            boxes = [r["boxes"] for r in geometry["regions"] if r["name"] == region]
            if not boxes:
                check.report(f"{region} region", False, "not in the floorplan geometry")
                continue
            boxes = boxes[0]
            area = sum(box_area(b) for b in boxes)
            inside = [c for c in cells if any(overlap(c["box"], b) for b in boxes)]
            density = sum(box_area(intersection(c["box"], b)) for c in inside for b in boxes) / area
            named = re.compile(region_pattern)
            own = [c for c in cells if named.search(c["name"].replace("\\", ""))]
            own_inside = sum(1 for c in own if any(overlap(c["box"], b) for b in boxes))
            share = own_inside / len(own) if own else 0.0
            check.report(f"{region} region", density <= budget_max,
                         f"cells fill {density:.1%} of {area:.0f} um2 (limit {budget_max:.0%})")
            check.report(f"{region} members", own and share >= members_min,
                         f"{own_inside} of {len(own)} cells inside the region ({share:.1%}, at least {members_min:.0%})")

    # Pin sides
    sides = [("west", r"^(fe_ch\d_|fe_clk$|fe_rst_n$)"), ("south", r"^(cap_|pt_in\[|core_clk$|core_rst_n$)"),
             ("north", r"^(pt_out\[|csr_|reg_clk$|reg_rst_n$|trig_out$)"), ("east", r"^(scan_|test_mode$)")]

    def edge_of(point):
        x, y = point
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    supply = {"VDD", "VSS"}
    misplaced, unknown = [], []
    for name, point in design.pins.items():
        if name in supply:
            continue
        wanted = next((side for side, pattern in sides if re.match(pattern, name)), None)
        if wanted is None:
            unknown.append(name)
        elif point is None or edge_of(point) != wanted:
            misplaced.append(f"{name} on {edge_of(point) if point else 'no edge'}, not {wanted}")
    check.report("pin sides", not misplaced and not unknown,
                 f"{len(design.pins) - len(supply)} ports, {len(misplaced)} on the wrong edge, {len(unknown)} unassigned"
                 + (f"; {misplaced[0]}" if misplaced else "") + (f"; {unknown[0]}" if unknown else ""))
    order = [max(design.pins[p][1] for p in design.pins if p.startswith(f"fe_ch{c}_") and design.pins[p])
             for c in range(4)]
    lows = [min(design.pins[p][1] for p in design.pins if p.startswith(f"fe_ch{c}_") and design.pins[p])
            for c in range(4)]
    stacked = all(order[c] < lows[c + 1] for c in range(3))
    check.report("front-end order", stacked, "channel 0 southmost, channels in order" if stacked else
                 f"channel spans {list(zip(lows, order))}")
    clock = design.pins.get("core_clk")
    centred = clock is not None and abs(clock[0] - (x0 + x1) / 2) <= 0.05 * width
    check.report("core clock", centred, f"core_clk at x = {clock[0] if clock else 'none'} um, centre {(x0 + x1) / 2:.1f} um")

    # Pass-through registers beside their ports
    reach = config.number("PASS_THROUGH_REACH")
    for stage, port_base in (("entry_stage", "pt_in"), ("pt_out", "pt_out")):
        far, found = [], 0
        for entry in cells:
            match = re.match(rf"^u_pass_through\.{stage}\[(\d+)\]", unescape(entry["name"]))
            if not match or not re.match(r"^sg13g2_s?df", entry["master"]):
                continue
            found += 1
            pin = design.pins.get(f"{port_base}[{match.group(1)}]")
            box = entry["box"]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distance = abs(centre[0] - pin[0]) + abs(centre[1] - pin[1]) if pin else float("inf")
            if distance > reach:
                far.append(f"{entry['name']} {distance:.0f} um")
        check.report(f"pass-through {stage} at its pins", found == 136 and not far,
                     f"{found} registers, {len(far)} over {reach:.0f} um from their port" + (f"; {far[0]}" if far else ""))

    # Scan chains, traced from scan_in to scan_out through buffers
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
    net_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    masters = {name: entry[0] for name, entry in design.components.items()}
    scan_masters = set(config.scan_map().values())
    first_stage = re.compile(config["SCAN_FIRST_STAGE"])

    def next_stop(net):
        """Scan data pins and scan_out ports reached from a net through buffers and inverters."""
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("PIN", pin))
                    continue
                master = masters.get(inst, "")
                if pin == "SCD":
                    stops.append((inst, pin))
                elif pin == "A" and repeater_output(master):
                    output = net_of.get((inst, repeater_output(master)))
                    if output:
                        queue.append(output)
        return stops

    domains = config.scan_domains()
    lengths, ends, broken = {}, {}, []
    stitched = set()
    for index in sorted(i for group in domains.values() for i in group):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        chain, net = [], start
        while net is not None:
            stops = next_stop(net)
            if len(stops) != 1:
                broken.append(f"chain {index} forks or stops after {len(chain)} flops ({len(stops)} ways on)")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends on {pin}")
                break
            if inst in stitched:
                broken.append(f"chain {index} loops at {inst}")
                break
            stitched.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "Q"))
        lengths[index] = len(chain)
        ends[index] = chain[-1] if chain else None
    total_scan = sum(1 for master in masters.values() if master in scan_masters)
    check.report("chains", not broken and len(lengths) == 18,
                 f"{len(lengths)} chains traced" + (f"; {broken[0]}" if broken else ""))
    check.report("chain coverage", len(stitched) == total_scan, f"{len(stitched)} of {total_scan} scan flops stitched")
    balance = config.number("SCAN_BALANCE")
    for clock, indexes in domains.items():
        counts = [lengths.get(i, 0) for i in indexes]
        spread = (max(counts) - min(counts)) / max(counts) if max(counts) else 1.0
        check.report(f"{clock} chain balance", spread <= balance and min(counts) > 0,
                     f"{len(indexes)} chains of {min(counts)} to {max(counts)} flops (spread {spread:.1%}, limit {balance:.0%})")
    bad_ends = [f"chain {i} ends on {name}" for i, name in ends.items() if name and first_stage.search(name)]
    check.report("chain ends", not bad_ends, "no chain ends on a synchronizer's first stage" if not bad_ends else bad_ends[0])

    # Scan enable tree
    enable_net = net_of.get(("PIN", "scan_en"))
    widest, enables, queue, seen = 0, 0, [enable_net], set()
    while queue:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        terms = [(inst, pin) for inst, pin in loads.get(current, [])
                 if inst != "PIN" and pin != repeater_output(masters.get(inst, ""))]
        widest = max(widest, len(terms))
        for inst, pin in terms:
            master = masters.get(inst, "")
            if pin == "SCE":
                enables += 1
            elif pin == "A" and repeater_output(master):
                queue.append(net_of.get((inst, repeater_output(master))))
    check.report("scan_en tree", enables >= total_scan and widest <= 8,
                 f"{len(seen) - 1} buffered nets reach {enables} scan enables, widest net {widest} loads (at most 8)")

    # Routing layers: nothing on TopMetal2, supply pins on the top strap layer
    top = limits["routing"]["top_layer"]
    signal_top = config["ROUTING_LAYERS"].split("-")[-1]
    check.report("routing layers", signal_top == top, f"signals on {config['ROUTING_LAYERS']} (top layer {top})")
    check.report("supply layer", config["STRAP_LAYER"] == limits["routing"]["top_supply_layer"],
                 f"straps and supply pins on {config['STRAP_LAYER']}")
    used = [where for where, text in (("special nets", design.special), ("nets", design.net_text))
            if "TopMetal2" in text] + (["pins"] if "TopMetal2" in design.pin_layers else [])
    check.report("TopMetal2", not used, "unused" if not used else f"used by {', '.join(used)}")

    print(f"{check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
