#!/usr/bin/env python3
# Congestion picture

import argparse
import re
import subprocess
from pathlib import Path

parser = argparse.ArgumentParser(description="Mark the global router's congested gcells over a layout picture.")
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--base", required=True, help="layout picture drawn over the die at the given resolution")
parser.add_argument("--die", required=True, nargs=4, type=float, help="die box in um")
parser.add_argument("--resolution", required=True, type=float, help="um per pixel of the base picture")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read each congested gcell edge with its demand over capacity
entry = re.compile(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
worst = {}
report = Path(args.report)
text = report.read_text() if report.exists() else ""
for match in entry.finditer(text):
    capacity, usage = int(match.group(1)), int(match.group(2))
    box = tuple(float(value) for value in match.group(3, 4, 5, 6))
    ratio = usage / capacity if capacity else 10.0
    worst[box] = max(worst.get(box, 0.0), ratio)
print(f"congestion: {len(worst)} congested gcells in {args.report}")

# Yellow up to 1.5 times capacity, orange up to 3, red beyond
# The picture tool refuses drawing files, so the rectangles go on its command line in pieces that stay
# under the length limit of one argument.
x0, y0, _, y1 = args.die
shapes = []
for (left, bottom, right, top), ratio in worst.items():
    colour = "yellow" if ratio < 1.5 else "orange" if ratio < 3.0 else "red"
    shapes.append(f"fill {colour} rectangle {(left - x0) / args.resolution:.1f},{(y1 - top) / args.resolution:.1f} "
                  f"{(right - x0) / args.resolution:.1f},{(y1 - bottom) / args.resolution:.1f}")
command = ["convert", args.base]
for start in range(0, len(shapes), 1000):
    command += ["-draw", "fill-opacity 0.7 " + " ".join(shapes[start:start + 1000])]
subprocess.run(command + ["-colors", "64", args.out], check=True)
print(f"congestion: wrote {args.out}, {Path(args.out).stat().st_size // 1024} KB")
