#!/usr/bin/env python3
# Outline and GDS checks

import argparse
import re
import sys
import tomllib
from pathlib import Path

TOP_METAL2 = 134
TOP_VIA2 = 133

# TM2.bR of the kit: 5 um apart where a line wider than 5 um runs parallel for more than 50 um
TM2_WIDE = 5.0
TM2_WIDE_SPACE = 5.0
TM2_WIDE_RUN = 50.0


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"own-checks: {name}: {'PASS' if ok else 'FAIL'} {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return masters


def left_out(master, kind):
    """Fill, decap and spacer cells, which no area figure counts."""
    return kind == "CORE SPACER" or re.search(r"fill|decap", master) is not None


class CellAreas:
    """Standard-cell, SRAM and hold-buffer area of a layout's instances.

    The ECO count takes the hold-buffer share from here too, so that both revisions are judged by one rule.
    """

    def __init__(self, instances, sizes, hold_pattern):
        self.cells = 0
        self.cell_area = 0.0
        self.macro_area = 0.0
        self.excluded = 0
        self.hold_count = 0
        self.hold_area = 0.0
        self.unknown = set()
        self.hold_pattern = hold_pattern
        hold_name = re.compile(hold_pattern)
        for name, master in instances:
            if master not in sizes:
                self.unknown.add(master)
                continue
            area, kind = sizes[master]
            if kind.startswith("BLOCK"):
                self.macro_area += area
            elif left_out(master, kind):
                self.excluded += 1
            else:
                self.cells += 1
                self.cell_area += area
                if hold_name.match(name.replace("\\", "")):
                    self.hold_count += 1
                    self.hold_area += area

    def hold_check(self, limit):
        """Verdict and text of the hold-buffer share against its limit."""
        share = self.hold_area / self.cell_area
        return share < limit, (f"{self.hold_count} cells named {self.hold_pattern}, {self.hold_area:.0f} um2 = "
                               f"{share:.2%} of the cell area (below {limit:.0%})")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else None


def check_def(args, results):
    print(f"own-checks: reading {args.def_file}", flush=True)
    path = Path(args.def_file)
    if not path.is_file():
        results.report("DEF", False, f"{path} does not exist")
        return
    missing = [name for name in args.lef + [args.limits] if not Path(name).is_file()]
    if missing:
        results.report("inputs", False, f"{len(missing)} LEF or limits files do not exist, first {missing[0]}")
        return
    text = path.read_text()
    masters = read_lef(args.lef)
    limits = tomllib.loads(Path(args.limits).read_text())
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = section(text, "COMPONENTS")
    if not units or not die or components is None:
        results.report("DEF", False, "no UNITS, rectangular DIEAREA or COMPONENTS section")
        return
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())

    # Outline against the goals of the limits file
    width, height = x1 - x0, y1 - y0
    area_max = goals["die_area_um2"]["max"]
    results.report("die area", width * height <= area_max,
                   f"{width:.2f} x {height:.2f} um = {width * height / 1e6:.4f} mm2 (at most {area_max / 1e6:.3f})")
    aspect = goals["die_aspect"]
    results.report("aspect", aspect["min"] <= height / width <= aspect["max"],
                   f"height / width = {height / width:.4f} ({aspect['min']} to {aspect['max']})")

    # Cells by kind
    sizes = {name: (w * h, kind) for name, (w, h, kind) in masters.items()}
    areas = CellAreas(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M), sizes, args.hold_pattern)
    if areas.unknown:
        results.report("cell masters", False,
                       f"{len(areas.unknown)} masters have no LEF size, first {sorted(areas.unknown)[0]}")
        return
    cell_area = areas.cell_area
    macro_area = areas.macro_area

    # Core from the rows, which keep the core's extent where they are cut around the SRAMs
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        results.report("rows", False, "the DEF has no rows")
        return
    row_height = next(h for w, h, kind in masters.values() if kind == "CORE")
    core_x0 = min(x for x, _, _, _ in rows) / dbu
    core_y0 = min(y for _, y, _, _ in rows) / dbu
    core_x1 = max(x + count * step for x, _, count, step in rows) / dbu
    core_y1 = max(y for _, y, _, _ in rows) / dbu + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    free_area = core_area - macro_area

    # A DEF without signal wires is a placed one, so the rest of the flow's growth is added
    nets = section(text, "NETS") or ""
    routed = re.search(r"\+ ROUTED|\bNEW\s+Metal", nets) is not None
    growth = 0.0 if routed else args.place_growth
    utilization = cell_area / free_area
    projected = utilization * (1 + growth)
    print(f"own-checks: {areas.cells} standard cells ({cell_area:.0f} um2), {areas.excluded} fill and decap cells "
          f"left out, SRAMs {macro_area:.0f} um2, core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um",
          flush=True)
    stage = "routed" if routed else f"placed, {growth:.0%} added for the clock tree and hold buffers"
    results.report("utilization", abs(projected - args.util_target) <= args.util_tolerance,
                   f"{cell_area:.0f} / {free_area:.0f} um2 = {utilization:.2%}, {projected:.2%} as {stage} "
                   f"(target {args.util_target:.0%} +/- {args.util_tolerance:.0%})")

    results.report("hold buffers", *areas.hold_check(args.hold_max))


def check_gds(args, results):
    path = Path(args.gds)
    if not path.is_file():
        results.report("GDS", False, f"{path} does not exist: the layout has not been written as GDS yet, "
                                     f"so TopMetal2 is unchecked")
        return
    import klayout.db as db

    print(f"own-checks: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    names = ", ".join(cell.name for cell in tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    print(f"own-checks: {layout.cells()} cells, top {names}", flush=True)

    # The SRAMs must be drawn in full, or their layers would escape the count
    for name in args.macro:
        cell = layout.cell(name)
        if cell is None:
            results.report(f"{name} view", False, "no such cell in the GDS")
            continue
        called = [cell.cell_index()] + list(cell.called_cells())
        drawn = sum(layout.cell(index).shapes(layer).size() for index in called for layer in layout.layer_indexes())
        box = cell.dbbox()
        results.report(f"{name} view", drawn > 0,
                       f"{drawn} shapes in {len(called)} cells, {box.width():.2f} x {box.height():.2f} um")

    # Shapes on TopMetal2 and TopVia2, every datatype, through the whole hierarchy
    counts = {TOP_METAL2: 0, TOP_VIA2: 0}
    metal2_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in counts:
            continue
        if info.layer == TOP_METAL2:
            metal2_layers.append(index)
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[info.layer] += 1
                shapes.next()
    for layer, label in ((TOP_METAL2, "TopMetal2"), (TOP_VIA2, "TopVia2")):
        results.report(f"{label} ({layer}/*)", counts[layer] == 0, f"{counts[layer]} shapes")

    # TM2.bR measured on the drawn TopMetal2
    metal = db.Region()
    for index in metal2_layers:
        if layout.get_info(index).datatype == 0:
            for top in tops:
                metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    half = int(round(TM2_WIDE / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, int(round(TM2_WIDE_SPACE / layout.dbu)), False, db.Region.Euclidian, None,
                                   int(round(TM2_WIDE_RUN / layout.dbu)) + 1, None)
    results.report("TM2.bR", pairs.count() == 0,
                   f"{pairs.count()} places under {TM2_WIDE_SPACE} um beside a line wider than {TM2_WIDE} um "
                   f"over more than {TM2_WIDE_RUN} um ({metal.count()} TopMetal2 polygons, {wide.count()} wide)")


def main():
    parser = argparse.ArgumentParser(description="Outline, utilization and hold buffers of a DEF, TopMetal2 of a GDS.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits")
    parser.add_argument("--util-target", type=float, default=0.62)
    parser.add_argument("--util-tolerance", type=float, default=0.01)
    parser.add_argument("--place-growth", type=float, default=0.0)
    parser.add_argument("--hold-pattern", default=r"^hold\d+$")
    parser.add_argument("--hold-max", type=float, default=0.02)
    parser.add_argument("--gds")
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()
    if not args.def_file and not args.gds:
        parser.error("give --def, --gds or both")
    if args.def_file and (not args.lef or not args.limits):
        parser.error("--def needs --lef and --limits")

    results = Results()
    if args.def_file:
        check_def(args, results)
    if args.gds:
        check_gds(args, results)

    print(f"own-checks: {results.passed} passed, {results.failed} failed")
    print("OWN-CHECKS PASS" if results.failed == 0 and results.passed else "OWN-CHECKS FAIL")
    sys.exit(0 if results.failed == 0 and results.passed else 1)


if __name__ == "__main__":
    main()
