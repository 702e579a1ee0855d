# Channel membership of cells

import re
from collections import Counter, defaultdict

SHARED = -1


def outer_regions(config):
    """Label and name pattern of each region outside the bands, from the flow settings."""
    return [(region, config[f"{region.upper()}_PATTERN"]) for region in config["OUTER_REGIONS"].split()]


def label(names, nets, pattern, regions=(), skip_fanout=32, rounds=40):
    """Channel or region of every cell: from its name where synthesis kept one, else from the cells around it.

    names: cell names; nets: lists of cell names that share a net; regions: (label, pattern) pairs of the
    regions outside the bands, which take their cells ahead of the channel pattern. A named cell outside
    every channel and region is shared logic. Flattening leaves most gates without a name, so each of
    these takes the label that most of its neighbours carry, over nets of low fanout only, since clock,
    reset and enable nets join every channel.
    """
    pattern = re.compile(pattern)
    regions = [(region, re.compile(region_pattern)) for region, region_pattern in regions]
    labels = {}
    for name in names:
        plain = name.replace("\\", "")
        region = next((region for region, region_pattern in regions if region_pattern.search(plain)), None)
        found = pattern.search(plain)
        if region is not None:
            labels[name] = region
        elif found:
            labels[name] = int(found.group(1))
        elif "." in plain:
            labels[name] = SHARED
    neighbours = defaultdict(list)
    for members in nets:
        if 1 < len(members) <= skip_fanout:
            for name in members:
                neighbours[name].extend(other for other in members if other != name)
    open_cells = [name for name in names if name not in labels]
    for _ in range(rounds):
        changed = 0
        for name in open_cells:
            votes = Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                best = votes.most_common(1)[0][0]
                if labels.get(name) != best:
                    labels[name] = best
                    changed += 1
        if not changed:
            break
    for name in open_cells:
        labels.setdefault(name, SHARED)
    return labels
