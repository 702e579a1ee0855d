#!/usr/bin/env python3
# Balanced buffer tree

import argparse
import math


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def split(points, parts):
    """Cut points into parts groups of nearly equal size, halving the longer side each time."""
    if parts <= 1 or len(points) < 2:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    first = parts // 2
    cut = round(len(ordered) * first / parts)
    return split(ordered[:cut], first) + split(ordered[cut:], parts - first)


class Tree:
    def __init__(self, prefix, fanout, reach):
        self.prefix = prefix
        self.fanout = fanout
        self.reach = reach
        self.buffers = []
        self.sinks = []

    def add(self, x, y, parent, kind):
        name = f"{self.prefix}_{len(self.buffers)}"
        self.buffers.append({"name": name, "x": x, "y": y, "parent": parent, "kind": kind})
        return name

    def link(self, parent, parent_xy, child_xy):
        """Repeaters on the way from a parent to a child further off than the reach; returns the last one."""
        length = abs(child_xy[0] - parent_xy[0]) + abs(child_xy[1] - parent_xy[1])
        steps = math.ceil(length / self.reach)
        for step in range(1, steps):
            along = length * step / steps
            run_x = abs(child_xy[0] - parent_xy[0])
            if along <= run_x:
                x = parent_xy[0] + math.copysign(along, child_xy[0] - parent_xy[0])
                y = parent_xy[1]
            else:
                x = child_xy[0]
                y = parent_xy[1] + math.copysign(along - run_x, child_xy[1] - parent_xy[1])
            parent = self.add(x, y, parent, "repeater")
        return parent

    def build(self, points, levels, parent, parent_xy):
        """A buffer at the points' centroid driving them over the given number of levels."""
        here = centroid(points)
        parent = self.link(parent, parent_xy, here)
        spread = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        leaf = len(points) == 1 or ((levels <= 1 or len(points) <= self.fanout) and spread <= self.reach)
        name = self.add(here[0], here[1], parent, "leaf" if leaf else "branch")
        if leaf:
            self.sinks += [(point[2], name) for point in points]
            return

        # Sinks spread wider than the reach get a level more, however few they are
        if levels > 1:
            parts = min(self.fanout, math.ceil(len(points) / self.fanout ** (levels - 1)))
        else:
            parts = min(self.fanout, len(points))
        for group in split(list(points), max(2, parts)):
            self.build(group, levels - 1, name, here)


def main():
    parser = argparse.ArgumentParser(description="Plan a balanced buffer tree from a driver to its sinks.")
    parser.add_argument("--sinks", required=True, help="x, y and number of each sink")
    parser.add_argument("--root", required=True, nargs=2, type=float, help="place of the driver")
    parser.add_argument("--out", required=True, help="buffers with their place and parent, and the sinks' buffers")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--reach", type=float, default=400.0, help="longest wire between two buffers in um")
    args = parser.parse_args()

    sinks = []
    for line in open(args.sinks):
        x, y, number = line.rstrip("\n").split("\t")
        sinks.append((float(x), float(y), number))
    levels = max(1, math.ceil(math.log(len(sinks), args.fanout)))
    tree = Tree(args.prefix, args.fanout, args.reach)
    tree.build(sinks, levels, "-", tuple(args.root))

    with open(args.out, "w") as out:
        for buffer in tree.buffers:
            out.write(f"buffer\t{buffer['name']}\t{buffer['parent']}\t{buffer['kind']}\t{buffer['x']:.3f}\t{buffer['y']:.3f}\n")
        for number, buffer in tree.sinks:
            out.write(f"sink\t{number}\t{buffer}\n")
    repeaters = sum(1 for b in tree.buffers if b["kind"] == "repeater")
    print(f"tree: {len(sinks)} sinks under {len(tree.buffers)} buffers in {levels} levels"
          f" ({repeaters} of them repeaters)")


if __name__ == "__main__":
    main()
