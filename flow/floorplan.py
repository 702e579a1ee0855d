#!/usr/bin/env python3
# Floorplan geometry

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import channels
import settings as flow_settings

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def read_areas(liberty):
    text = Path(liberty).read_text()
    pattern = re.compile(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)')
    return {name: float(area) for name, area in pattern.findall(text)}


def read_macro_size(lef):
    text = Path(lef).read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def read_netlist(netlist):
    """Master and name of every cell instance in a flat structural netlist, and the cells on each net."""
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    constant = re.compile(r"\d+'[bhdo][0-9a-fA-FxzXZ_]+")
    identifier = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")
    instances = []
    nets = defaultdict(list)
    current = None
    with open(netlist) as handle:
        for line in handle:
            if current is None:
                match = header.match(line)
                if not match or match.group(1) in keywords:
                    continue
                name = match.group(2)
                name = name[1:] if name.startswith("\\") else name
                current = name
                instances.append((match.group(1), name))
                line = line[match.end():]
            for pin in re.finditer(r"\.\w+\s*\(([^()]*)\)", line):
                for net in identifier.findall(constant.sub(" ", pin.group(1))):
                    nets[net.replace(" ", "")].append(current)
            if line.rstrip().endswith(");"):
                current = None
    return instances, nets


def pin_stretch(zone):
    """Edge and end points of a pin zone, rounded as the floorplan stage takes them."""
    edge, start, end = zone
    return edge, round(start, 3), round(end, 3)


def solve_width(core_area, aspect, margin_x, margin_y):
    """Die width whose outline, at this aspect and with these margins, holds core_area."""
    # (width - 2 mx) (aspect width - 2 my) = core_area
    a = aspect
    b = -(2 * margin_y + 2 * margin_x * aspect)
    c = 4 * margin_x * margin_y - core_area
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


def main():
    parser = argparse.ArgumentParser(description="Derive the outline and place the SRAMs, regions and pin zones.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True, help="geometry for the floorplan stage")
    parser.add_argument("--json", required=True, help="geometry for the floorplan check")
    parser.add_argument("--members", required=True, help="channel of each cell that belongs to one")
    args = parser.parse_args()

    config = flow_settings.read()
    libs = Path(config["PLATFORM_LIBS"])
    limits = tomllib.loads(config.path("LIMITS_FILE").read_text())
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}

    # Cell areas
    print(f"floorplan: reading {args.netlist}")
    areas = read_areas(libs / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    bank_master, capture_master = config["BANK_MASTER"], config["CAPTURE_MASTER"]
    bank_w, bank_h = read_macro_size(libs / f"sg13g2_sram/lef/{bank_master}.lef")
    capture_w, capture_h = read_macro_size(libs / f"sg13g2_sram/lef/{capture_master}.lef")
    instances, nets = read_netlist(args.netlist)
    labels = channels.label([name for _, name in instances], nets.values(), config["CHANNEL_PATTERN"],
                            channels.outer_regions(config))
    scan_map = config.scan_map()
    channel_pattern = re.compile(config["CHANNEL_PATTERN"])
    bank_pattern = re.compile(config["BANK_PATTERN"])

    masters = Counter()
    logic_area = scan_area = 0.0
    channel_area = defaultdict(float)
    outer_area = defaultdict(float)
    banks, captures = {}, {}
    unknown = set()
    for master, name in instances:
        masters[master] += 1
        channel = channel_pattern.search(name)
        if master == bank_master:
            bank = bank_pattern.search(name)
            if not channel or not bank:
                sys.exit(f"floorplan: bank {name} matches no channel and bank index")
            banks[(int(channel.group(1)), int(bank.group(1)))] = name
            continue
        if master == capture_master:
            if not channel:
                sys.exit(f"floorplan: capture buffer {name} matches no channel index")
            captures[int(channel.group(1))] = name
            continue
        if master not in areas:
            unknown.add(master)
            continue
        area = areas[master]
        swapped = areas[scan_map[master]] if master in scan_map else area
        logic_area += area
        scan_area += swapped
        if isinstance(labels[name], str):
            outer_area[labels[name]] += swapped
        elif labels[name] != channels.SHARED:
            channel_area[labels[name]] += swapped
    if unknown:
        sys.exit(f"floorplan: no Liberty area for {' '.join(sorted(unknown))}")
    if len(banks) != 16 or len(captures) != 4:
        sys.exit(f"floorplan: found {len(banks)} banks and {len(captures)} capture buffers, expected 16 and 4")

    flops = sum(count for master, count in masters.items() if master in scan_map)
    sram_area = 16 * bank_w * bank_h + 4 * capture_w * capture_h
    print(f"floorplan: {len(instances)} instances, {flops} flops to swap")
    print(f"floorplan: cell area {logic_area:.0f} um2, with scan flops {scan_area:.0f} um2, SRAMs {sram_area:.0f} um2")

    # Outline from the routed utilization
    growth = config.number("AREA_GROWTH")
    util = config.number("UTIL_ROUTED")
    routed_area = scan_area * (1 + growth)
    free_area = routed_area / util
    aspect = config.number("ASPECT")
    margin_x, margin_y = config.number("CORE_MARGIN_X"), config.number("CORE_MARGIN_Y")
    die_w = solve_width(free_area + sram_area, aspect, margin_x, margin_y)
    print(f"floorplan: routed cell area {routed_area:.0f} um2 at {util:.0%} needs {free_area:.0f} um2 outside the SRAMs")
    frozen = config.get("DIE_WIDTH", "").strip()
    if frozen:
        print(f"floorplan: derived die width {die_w:.1f} um, frozen at {frozen} um")
        die_w = float(frozen)

    # Keep the outline within the area limit, at the cost of a denser core
    area_max = goals["die_area_um2"]["max"]

    def outline(width):
        core_w = snap(width - 2 * margin_x, SITE_WIDTH)
        core_h = snap(aspect * (core_w + 2 * margin_x) - 2 * margin_y, ROW_HEIGHT)
        return core_w, core_h, round(core_w + 2 * margin_x, 3), round(core_h + 2 * margin_y, 3)

    capped = False
    while not frozen and outline(die_w)[2] * outline(die_w)[3] > area_max:
        die_w -= SITE_WIDTH
        capped = True

    # Grow the outline until the bands, strips and west column fit
    # Each shelf and capture row is split by a routing channel, since the SRAMs block Metal1 to Metal4.
    bank_channel = config.number("SHELF_CHANNEL")
    shelf_w = 2 * bank_w + bank_channel
    # Keep every row of SRAMs off the next: where two rows abutted, the kit's deck found Metal2 and n-well
    # spacing faults along the shared edge (M2.b, NW.b1), and the capture and bank rows' Metal4 supply
    # shapes of opposite nets met.
    halo = config.number("MACRO_HALO")
    shelf_gap = snap(math.ceil(2 * halo / ROW_HEIGHT) * ROW_HEIGHT, ROW_HEIGHT)
    band_macros = 2 * bank_h
    south_logic = config.number("SOUTH_LOGIC_STRIP")
    budget = config.number("REGION_BUDGET")
    while True:
        core_w, core_h, die_w, die_h = outline(die_w)
        west_w = snap_down(core_w - shelf_w, SITE_WIDTH)
        free_height = core_h - 2 * capture_h - 4 * band_macros - 4 * shelf_gap

        # Tracker strip height from the largest channel at its region budget
        if channel_area:
            need = max(channel_area.values()) / budget
            tracker = (need - west_w * band_macros) / (west_w + shelf_w)
        else:
            tracker = 0.0
        tracker = max(snap(tracker, ROW_HEIGHT), config.number("TRACKER_STRIP_MIN"))
        rest = free_height - 4 * tracker - south_logic
        north = rest * config.number("NORTH_SHARE")
        merger = rest - north
        if (west_w >= config.number("WEST_COLUMN_MIN") and north >= config.number("NORTH_STRIP_MIN")
                and merger >= config.number("MERGER_CHANNEL_MIN")):
            break
        if frozen or capped:
            sys.exit(f"floorplan: the bands and strips do not fit a die {die_w} um wide")
        die_w += SITE_WIDTH
    if capped:
        projected = routed_area / (core_w * core_h - sram_area)
        print(f"floorplan: warning: the outline is held to the area limit, so the routed utilization is"
              f" projected at {projected:.1%} against the target of {util:.0%}")

    # Check the outline against the limits
    die_area = die_w * die_h
    aspect_goal = goals["die_aspect"]
    if die_area > area_max:
        sys.exit(f"floorplan: die {die_w} x {die_h} um is {die_area:.0f} um2, over the limit of {area_max:.0f}")
    if not aspect_goal["min"] <= die_h / die_w <= aspect_goal["max"]:
        sys.exit(f"floorplan: aspect {die_h / die_w:.4f} is outside {aspect_goal['min']} to {aspect_goal['max']}")

    # Strips and bands from south to north
    core = [margin_x, margin_y, round(margin_x + core_w, 3), round(margin_y + core_h, 3)]
    x_west, y_south, x_east, y_north = core
    shelf_x = round(x_east - shelf_w, 3)
    shelf_x = snap_down(shelf_x - margin_x, SITE_WIDTH) + margin_x
    # Line the capture buffers' channel up with the shelves' channel above it
    capture_x = snap_down(shelf_x + bank_w - capture_w - margin_x, SITE_WIDTH) + margin_x
    merger = snap(merger, ROW_HEIGHT)
    row1_y = round(y_south + south_logic, 3)
    row2_y = round(row1_y + capture_h + merger, 3)
    south_top = round(row2_y + capture_h + shelf_gap, 3)
    band_h = round(band_macros + tracker, 3)

    macros = []
    # Capture buffers: channels 0 and 1 in the lower row facing up, 2 and 3 in the upper row facing down
    for channel in range(4):
        row_y, orient = (row1_y, "MX") if channel < 2 else (row2_y, "R0")
        x = capture_x + (channel % 2) * (capture_w + bank_channel)
        macros.append({"name": captures[channel], "master": capture_master, "x": round(x, 3), "y": row_y,
                       "orient": orient, "w": capture_w, "h": capture_h, "pins": "N" if orient == "MX" else "S"})

    # Endpoint banks: shelves of two face the tracker strip between them
    bands, regions = [], []
    for channel in range(4):
        band_y = round(south_top + channel * (band_h + shelf_gap), 3)
        tracker_y0 = round(band_y + bank_h, 3)
        tracker_y1 = round(tracker_y0 + tracker, 3)
        for bank in range(4):
            lower = bank < 2
            x = shelf_x + (bank % 2) * (bank_w + bank_channel)
            y, orient = (band_y, "MX") if lower else (tracker_y1, "R0")
            macros.append({"name": banks[(channel, bank)], "master": bank_master, "x": round(x, 3), "y": y,
                           "orient": orient, "w": bank_w, "h": bank_h, "pins": "N" if lower else "S"})
        top = round(band_y + band_h, 3)
        bands.append({"channel": channel, "y0": band_y, "y1": top, "tracker": [tracker_y0, tracker_y1]})
        # The west column takes the gap above its band, so that no row is left outside a region there
        west_top = round(top + shelf_gap, 3) if channel < 3 else top
        regions.append({"name": f"channel{channel}", "channel": channel,
                        "boxes": [[x_west, band_y, shelf_x, west_top], [shelf_x, tracker_y0, x_east, tracker_y1]]})
    north_y = round(south_top + 4 * band_h + 3 * shelf_gap, 3)

    # Read sides of the capture buffers in the merger channel, between the two rows' pin edges
    regions.append({"name": "capture", "channel": "capture",
                    "boxes": [[capture_x, round(row1_y + capture_h, 3), x_east, row2_y]]})

    # Trigger sequencer in the north strip, above the middle of the bands and clear of the pass-through's
    # second stage in the rows under the north edge
    north_low = round(north_y + halo, 3)
    north_high = round(y_north - config.number("PASS_THROUGH_ROWS") * ROW_HEIGHT, 3)
    sequencer_w = outer_area["sequencer"] / budget / (north_high - north_low)
    sequencer_w = max(snap(sequencer_w, SITE_WIDTH), config.number("SEQUENCER_REGION_MIN"))
    sequencer_x = snap_down((x_west + x_east - sequencer_w) / 2 - margin_x, SITE_WIDTH) + margin_x
    regions.append({"name": "sequencer", "channel": "sequencer",
                    "boxes": [[round(sequencer_x, 3), north_low, round(sequencer_x + sequencer_w, 3), north_high]]})

    # Keep the merger out of the pin row under the capture buffers, which holds the pass-through's first
    # stage and the clock and reset roots beside the core clock pin; repair buffers may still go there.
    blockages = [[capture_x, y_south, x_east, row1_y]]

    # Region budgets
    for region in regions:
        if isinstance(region["channel"], str):
            region["area"] = round(sum((box[2] - box[0]) * (box[3] - box[1]) for box in region["boxes"]), 1)
            region["cell_area"] = round(outer_area.get(region["channel"], 0.0), 1)
            continue
        west_box, tracker_box = region["boxes"]
        usable = ((west_box[2] - halo - west_box[0]) * (west_box[3] - west_box[1])
                  + (tracker_box[2] - tracker_box[0]) * (tracker_box[3] - tracker_box[1] - 2 * halo))
        region["area"] = round(usable, 1)
        region["cell_area"] = round(channel_area.get(region["channel"], 0.0), 1)

    # Pin zones along each edge
    clearance = config.number("PIN_EDGE_CLEARANCE")
    centre_x = round(die_w / 2, 3)
    zones = {
        "cap": ["bottom", x_west + clearance, capture_x - clearance],
        "core": ["bottom", centre_x - 10, centre_x + 10],
        "pt_in": ["bottom", capture_x + clearance, x_east - clearance],
        "pt_out": ["top", capture_x + clearance, x_east - clearance],
        "register": ["top", x_west + clearance, capture_x - clearance],
        "fe_clock": ["left", bands[1]["y1"] - 10, bands[1]["y1"] + 10],
    }
    for band in bands:
        middle = (band["y0"] + band["y1"]) / 2
        zones[f"fe_ch{band['channel']}"] = ["left", middle - 60, middle + 60]
    # Scan pins sit on the east edge where no macro blocks the lower layers: four core chains in each tracker
    # strip, the other two chains in the north strip and the scan controls beside the merger
    for band in bands:
        zones[f"scan_band{band['channel']}"] = ["right", band["tracker"][0] + halo, band["tracker"][1] - halo]
    zones["scan_north"] = ["right", north_y + halo, y_north - clearance]
    zones["scan_control"] = ["right", row1_y + capture_h + halo, row2_y - halo]

    # Derived figures
    placed_target = util / (1 + growth)
    free_core = core_w * core_h - sram_area
    figures = {
        "cell_area_um2": round(logic_area, 1),
        "scan_cell_area_um2": round(scan_area, 1),
        "routed_cell_area_um2": round(routed_area, 1),
        "sram_area_um2": round(sram_area, 1),
        "die_um": [die_w, die_h],
        "die_area_um2": round(die_area, 1),
        "aspect": round(die_h / die_w, 4),
        "core_free_area_um2": round(free_core, 1),
        "util_scan_netlist": round(scan_area / free_core, 4),
        "util_routed_projected": round(routed_area / free_core, 4),
        "util_placement_target": round(placed_target, 4),
        "flops": flops,
    }
    geometry = {
        "die": [0, 0, die_w, die_h], "core": core, "west_column": [x_west, shelf_x], "shelf_x": shelf_x,
        "capture_x": capture_x, "south_logic": [y_south, row1_y], "merger": [round(row1_y + capture_h, 3), row2_y],
        "south_top": south_top, "shelf_channel": bank_channel, "shelf_gap": shelf_gap, "band_height": band_h,
        "tracker_height": tracker, "north": [north_y, y_north],
        "bands": bands, "macros": macros, "regions": regions, "blockages": blockages, "pin_zones": zones, "halo": halo,
        "figures": figures,
    }

    print(f"floorplan: die {die_w} x {die_h} um ({die_area / 1e6:.3f} mm2, aspect {die_h / die_w:.4f})")
    print(f"floorplan: core {core_w} x {core_h} um, west column {round(shelf_x - x_west, 2)} um wide,"
          f" {bank_channel} um channel in every shelf")
    print(f"floorplan: south strip {round(south_top - y_south, 2)} um (logic {south_logic}, merger {merger}),"
          f" bands {band_h} um (tracker strip {tracker}), north strip {round(y_north - north_y, 2)} um")
    print(f"floorplan: utilization {figures['util_scan_netlist']:.3f} with scan flops,"
          f" {figures['util_routed_projected']:.3f} projected after routing")
    for region in regions:
        if region["cell_area"]:
            print(f"floorplan: {region['name']} holds {region['cell_area']:.0f} um2 in {region['area']:.0f} um2"
                  f" ({region['cell_area'] / region['area']:.1%})")

    Path(args.json).write_text(json.dumps(geometry, indent=1) + "\n")
    with open(args.members, "w") as out:
        for master, name in instances:
            if labels.get(name, channels.SHARED) != channels.SHARED and master not in (bank_master, capture_master):
                out.write(f"{name}\t{labels[name]}\n")
    with open(args.tcl, "w") as out:
        out.write("# Floorplan geometry, written by floorplan.py\n")
        out.write(f"set fp_die {{{' '.join(map(str, geometry['die']))}}}\n")
        out.write(f"set fp_core {{{' '.join(map(str, core))}}}\n")
        out.write("set fp_macros {\n")
        for macro in macros:
            out.write(f"  {{{{{macro['name']}}} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        out.write("}\n")
        out.write("set fp_regions {\n")
        for region in regions:
            boxes = " ".join("{" + " ".join(map(str, box)) + "}" for box in region["boxes"])
            out.write(f"  {{{region['name']} {region['channel']} {{{boxes}}}}}\n")
        out.write("}\n")
        out.write("set fp_blockages {\n")
        for box in blockages:
            out.write(f"  {{{' '.join(map(str, box))}}}\n")
        out.write("}\n")
        out.write(f"set fp_halo {halo}\n")
        out.write("array set fp_pins {\n")
        for name, zone in zones.items():
            edge, start, end = pin_stretch(zone)
            out.write(f"  {name} {{{edge} {start} {end}}}\n")
        out.write("}\n")
    print(f"floorplan: wrote {args.tcl}, {args.json} and {args.members}")


if __name__ == "__main__":
    main()
