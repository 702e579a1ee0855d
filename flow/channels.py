# Channel membership of cells

import re
from collections import Counter, defaultdict

SHARED = -1


def label(names, nets, pattern, exclude, skip_fanout=32, rounds=40):
    """Channel of every cell: from its name where synthesis kept one, else from the cells around it.

    names: cell names; nets: lists of cell names that share a net. A named cell outside every channel,
    or one that matches exclude, is shared logic. Flattening leaves most gates without a name, so each
    of these takes the label that most of its neighbours carry, over nets of low fanout only, since
    clock, reset and enable nets join every channel.
    """
    pattern = re.compile(pattern)
    exclude = re.compile(exclude)
    labels = {}
    for name in names:
        plain = name.replace("\\", "")
        found = pattern.search(plain)
        if found and not exclude.search(plain):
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
