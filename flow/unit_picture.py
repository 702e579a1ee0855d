#!/usr/bin/env python3
# Unit picture of the routed block

import argparse
import json
import re
import time
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the routed block with each unit's cells in its own colour.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--geometry", required=True, help="floorplan geometry (JSON)")
parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
parser.add_argument("--clock", default="core_clk", help="clock port whose pin and first cells are marked")
parser.add_argument("--height", type=int, default=880, help="picture height in pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.monotonic()

CHANNEL_UNITS = [
    ("u_fe_fifo", 0xf58231),
    ("u_line_decoder", 0xffd60a),
    ("u_packet_assembler", 0x3cb44b),
    ("u_transaction_tracker", 0x4363d8),
    ("u_trigger_match", 0x911eb4),
    ("u_capture_buffer", 0x42d4f4),
]
SHARED_UNITS = [
    ("u_timestamp", 0x9a6324),
    ("u_reg_bridge", 0xf032e6),
    ("u_reg_block", 0xf7a1c4),
    ("u_trigger_sequencer", 0x469990),
    ("u_capture_merger", 0x000075),
    ("u_pass_through", 0xa9d63a),
]
# Buffers are told apart by the names that the clock tree, the repair steps and the flow's own trees give them
BUFFER_GROUPS = [
    ("clock tree", 0x2b2b2b, re.compile(r"(clkbuf_|sram_clock_|bank_clock_|capture_tap_|capture_clock_|"
                                         r"channel_delay_|register_delay_)|.*_root$")),
    ("repair", 0x6b6b6b, re.compile(r"(rebuffer|fanout|load_slew|max_cap|wire|split)\d")),
    ("hold", 0x979797, re.compile(r"hold\d")),
    ("other buffers", 0xbdbdbd, re.compile(r"(scan_)?tree_")),
]
NEUTRAL = ("other cells", 0xe6dcc6)
OTHER_GROUPS = [(name, colour) for name, colour, _ in BUFFER_GROUPS] + [NEUTRAL]
BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate)")
CHANNEL_NAME = re.compile(r"g_channel\[(\d+)\]\.(u_\w+)")
MARK = 0xff0000
REGION = 0x000000

# Read cell sizes and classes from the kit
sizes = {}
classes = {}
for lef in args.lef:
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "END" and words[1:] == [macro]:
            macro = None
print(f"picture: {len(sizes)} cell sizes from {len(args.lef)} LEF files")

# Read the placed cells, the clock pin and the cells on the clock port's net
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
design = "block"
units = 1000
cells = {}
macros = []
fillers = 0
clock_pin = None
clock_net = None
clock_text = None
section = None
pin_entry = False
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if clock_text is not None:
            clock_text += line
        elif words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = component.match(line.strip())
            if not match:
                raise SystemExit(f"picture: cannot read the placement of {words[1]}")
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if master not in sizes:
                raise SystemExit(f"picture: no LEF size for {master} ({name})")
            if classes.get(master, "").endswith("SPACER"):
                fillers += 1
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            if classes.get(master, "").startswith("BLOCK"):
                macros.append((name, master, box))
            else:
                cells[name] = (master, box)
        elif section == "PINS" and words[0] == "-":
            pin_entry = words[1] == args.clock
            if pin_entry and "NET" in words:
                clock_net = words[words.index("NET") + 1]
        if section == "PINS" and pin_entry and ("FIXED" in words or "PLACED" in words):
            place = words.index("FIXED" if "FIXED" in words else "PLACED")
            clock_pin = db.DPoint(int(words[place + 2]) / units, int(words[place + 3]) / units)
        elif section == "NETS" and clock_text is None and words[:2] == ["-", clock_net]:
            clock_text = line
        if clock_text is not None and re.search(r"[+;]", clock_text):
            break
if clock_pin is None or clock_text is None:
    raise SystemExit(f"picture: no placed pin {args.clock} or no net on it in {args.def_file}")
clock_cells = [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", clock_text.split("+")[0])
               if name != "PIN"]
print(f"picture: {len(cells)} cells and {len(macros)} macros placed, {fillers} fillers left out")
print(f"picture: {args.clock} drives {', '.join(clock_cells)}")


def unit_of(name, master):
    match = CHANNEL_NAME.match(name)
    if match and match.group(2) in dict(CHANNEL_UNITS):
        return match.group(2)
    if name.split(".")[0] in dict(SHARED_UNITS):
        return name.split(".")[0]
    for group, _, pattern in BUFFER_GROUPS:
        if pattern.match(name):
            return group
    if BUFFER_MASTER.match(master):
        return "other buffers"
    return NEUTRAL[0]


# Size the canvas so that the die fills the height and the legend sits to its right
geometry = json.loads(Path(args.geometry).read_text())
die = db.DBox(*geometry["die"])
margin = 14
scale = die.height() / (args.height - 2 * margin)


def px(pixels):
    return pixels * scale


layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell(design)
styles = []


def add_layer(fill, frame=None, line_width=1):
    styles.append((fill, fill if frame is None else frame, line_width))
    return top.shapes(layout.layer(len(styles), 0))


# Fill the cells unit by unit, the units drawn last so that a pixel shared with buffers or unnamed cells
# shows the unit
groups = CHANNEL_UNITS + SHARED_UNITS + OTHER_GROUPS
group_shapes = {name: add_layer(colour) for name, colour in reversed(groups)}
counts = Counter()
for name, (master, box) in cells.items():
    group = unit_of(name, master)
    counts[group] += 1
    group_shapes[group].insert(box)
for name, _ in groups:
    print(f"picture: {counts[name]:6d} cells in {name}")

# Outline the die and the macros
die_shape = db.Region(db.DPolygon(die).to_itype(layout.dbu))
add_layer(0x000000).insert(die_shape - die_shape.sized(-round(px(1) * units)))
macro_shapes = add_layer(0xeef1f5, 0x34495e)
for _, _, box in macros:
    macro_shapes.insert(box)

# Outline the placement regions dashed, by cutting a two-pixel border with a checkerboard
dash = px(6)
checkerboard = db.Region()
for column in range(int(die.width() / dash) + 1):
    for row in range(column % 2, int(die.height() / dash) + 1, 2):
        square = db.DBox(0, 0, dash, dash).moved(die.left + column * dash, die.bottom + row * dash)
        checkerboard.insert(square.to_itype(layout.dbu))
region_shapes = add_layer(REGION)
region_labels = []
for region in geometry.get("regions", []):
    shape = db.Region()
    for box in region["boxes"]:
        shape.insert(db.DBox(*box).to_itype(layout.dbu))
    shape.merge()
    region_shapes.insert((shape - shape.sized(-round(px(2) * units))) & checkerboard)
    region_labels.append((region["name"], shape.bbox().to_dtype(layout.dbu)))
print(f"picture: {len(region_labels)} placement regions: {', '.join(name for name, _ in region_labels)}")

# Mark the clock pin with an arrow and the cells that the clock port drives with rings on a white halo
halos = add_layer(0xffffff)
marks = add_layer(MARK)
marks.insert(db.DPolygon([clock_pin, clock_pin + db.DVector(-px(6), -px(11)), clock_pin + db.DVector(px(6), -px(11))]))


def ring(centre, outer, inner):
    disc = db.Region(db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(outer, outer), 32).to_itype(layout.dbu))
    if inner > 0:
        disc -= db.Region(db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(inner, inner), 32)
                          .to_itype(layout.dbu))
    return disc


clock_marks = []
for name in clock_cells:
    if name not in cells:
        raise SystemExit(f"picture: clock cell {name} is not placed")
    centre = cells[name][1].center()
    halos.insert(ring(centre, px(9), 0))
    marks.insert(ring(centre, px(7), px(4)))
    clock_marks.append((name, centre))

# Label on white patches, sized from the view font of about 9.4 by 16 pixels
# The texts get a zero line width, which drops the dot that the viewer puts at each text origin.
patches = add_layer(0xffffff)
texts = add_layer(0x000000, line_width=0)
char_width = px(9.4)
line_height = px(16)
HALIGN = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter, "right": db.DText.HAlignRight}
VALIGN = {"bottom": db.DText.VAlignBottom, "center": db.DText.VAlignCenter, "top": db.DText.VAlignTop}


def label(text, x, y, halign="left", valign="center", patch=True):
    placed = db.DText(text, db.DTrans(db.DPoint(x, y)))
    placed.halign = HALIGN[halign]
    placed.valign = VALIGN[valign]
    texts.insert(placed)
    if patch:
        text_width = len(text) * char_width
        left = {"left": x, "center": x - text_width / 2, "right": x - text_width}[halign]
        bottom = {"bottom": y, "center": y - line_height / 2, "top": y - line_height}[valign]
        patches.insert(db.DBox(left, bottom, left + text_width, bottom + line_height).enlarged(px(2), px(1)))


for name, master, box in macros:
    channel = re.search(r"g_channel\[(\d+)\]", name)
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if channel and bank:
        text = f"ch{channel.group(1)} bank{bank.group(1)}"
    elif channel and "capture_buffer" in name:
        text = f"ch{channel.group(1)} capture"
    else:
        text = master
    label(text, box.center().x, box.top - px(6), "center", "top", patch=False)
for name, box in region_labels:
    label(name, box.left + px(5), box.top - px(5), "left", "top")
label(args.clock, clock_pin.x - px(9), clock_pin.y + px(9), "right")
for name, centre in clock_marks:
    label(name, centre.x + px(12), centre.y)

# Draw the legend
entries = [("heading", f"{design}, routed", None), ("gap", "", None)]
entries += [("heading", "g_channel[0..3] cells", None)]
entries += [("unit", f"{name}  {counts[name]:,}", name) for name, _ in CHANNEL_UNITS] + [("gap", "", None)]
entries += [("heading", "shared unit cells", None)]
entries += [("unit", f"{name}  {counts[name]:,}", name) for name, _ in SHARED_UNITS] + [("gap", "", None)]
entries += [("heading", "buffers and other cells", None)]
entries += [("unit", f"{name}  {counts[name]:,}", name) for name, _ in OTHER_GROUPS]
entries += [("gap", "", None), ("macro", "SRAM macro", None), ("region", "placement region", None),
            ("clock", f"{args.clock} pin, driven cells", None), ("gap", "", None),
            ("note", f"die {die.width():.2f} x {die.height():.2f} um", None),
            ("note", f"{scale:.2f} um a pixel, no wires", None)]
swatch = px(14)
indent = swatch + px(8)
legend_x = die.right + px(24)
legend_width = px(24) + indent + max(len(text) for _, text, _ in entries) * char_width + px(6)
row = die.top - px(4)
for kind, text, group in entries:
    if kind == "gap":
        row -= px(8)
        continue
    row -= px(8)
    box = db.DBox(legend_x, row - px(5), legend_x + swatch, row + px(5))
    if kind == "unit":
        group_shapes[group].insert(box)
    elif kind == "macro":
        macro_shapes.insert(box)
    elif kind == "region":
        region_shapes.insert(db.DBox(legend_x, row - px(1), legend_x + px(5), row + px(1)))
        region_shapes.insert(db.DBox(legend_x + px(9), row - px(1), legend_x + swatch, row + px(1)))
    elif kind == "clock":
        halos.insert(ring(box.center(), px(7), 0))
        marks.insert(ring(box.center(), px(6), px(3)))
    label(text, legend_x + (0 if kind in ("heading", "note") else indent), row, patch=False)
    row -= px(8)

# Render without oversampling, since blended colours of cells narrower than a pixel triple the file size
view_box = db.DBox(die.left - px(margin), die.bottom - px(margin), die.right + legend_width, die.top + px(margin))
width = round(view_box.width() / scale)
view = lay.LayoutView()
view.show_layout(layout, False)
for index, (fill, frame, line_width) in enumerate(styles, start=1):
    properties = lay.LayerProperties()
    properties.source = f"{index}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("default-font-size", "1"), ("text-font", "0"), ("text-visible", "true")):
    view.set_config(key, value)
view.max_hier()
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
view.save_image_with_options(args.out, width, args.height, 1, 1, 0, view_box, False)
print(f"picture: wrote {args.out}, {width} x {args.height} pixels, {Path(args.out).stat().st_size // 1024} KB, "
      f"in {time.monotonic() - start:.1f} s")
