#!/usr/bin/env python3
# Macro and supply comparison

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

SUPPLIES = ("VDD", "VSS")
SHOWN = 5


def read_layout(path, macro_masters):
    """Macro placements, supply wires and vias, and the via definitions of a DEF, read line by line."""
    macros = []
    supplies = []
    vias = {}
    section = None
    statement = []
    done = set()
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END":
                done.add(section)
                section = None
                if done == {"VIAS", "COMPONENTS", "SPECIALNETS"}:
                    break
                continue
            if head == "-":
                statement = []
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            if section == "COMPONENTS" and len(statement) > 2 and statement[2] in macro_masters:
                macros.append(" ".join(statement[1:-1]))
            elif section == "VIAS":
                vias[statement[1]] = " ".join(statement[1:-1])
            elif section == "SPECIALNETS" and statement[1] in SUPPLIES:
                supplies.extend(supply_items(statement[1:-1]))
            statement = []
    missing = {"VIAS", "COMPONENTS", "SPECIALNETS"} - done
    return macros, supplies, vias, missing


def supply_items(tokens):
    """One item per wire or via of a special net, led by the net's name, and one for its connections."""
    net = tokens[0]
    items = []
    current = [net]
    index = 1
    while index < len(tokens):
        token = tokens[index]
        starts = token == "NEW" or (token == "+" and index + 1 < len(tokens)
                                    and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"))
        if starts:
            items.append(" ".join(current))
            kind = tokens[index + 1] if token == "+" else "NEW"
            current = [net, kind]
            index += 2 if token == "+" else 1
            continue
        current.append(token)
        index += 1
    items.append(" ".join(current))
    return items


def via_names(items):
    """Via names that the supply wires place."""
    names = set()
    for item in items:
        tokens = item.split()
        for previous, token in zip(tokens, tokens[1:]):
            if previous == ")" and re.match(r"^[A-Za-z_]\w*$", token) and token not in ("MASK", "DO"):
                names.add(token)
    return names


def digest(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


def compare(label, base_items, eco_items):
    base_hash, eco_hash = digest(base_items), digest(eco_items)
    if base_hash == eco_hash:
        print(f"compare-layout: {label}: PASS {len(eco_items)} items, sha256 {eco_hash[:16]} in both", flush=True)
        return True
    base_count, eco_count = Counter(base_items), Counter(eco_items)
    gone = sorted((base_count - eco_count).elements())
    new = sorted((eco_count - base_count).elements())
    print(f"compare-layout: {label}: FAIL {len(base_items)} items in the base, {len(eco_items)} in the ECO, "
          f"{len(gone)} only in the base, {len(new)} only in the ECO", flush=True)
    for item in gone[:SHOWN]:
        print(f"compare-layout:   base only: {item}")
    for item in new[:SHOWN]:
        print(f"compare-layout:   ECO only:  {item}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Compare the macro placements and supply nets of two DEFs.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--macro", action="append", required=True, help="master of the macros to compare")
    args = parser.parse_args()

    layouts = {}
    for label, path in (("base", args.base), ("ECO", args.eco)):
        if not Path(path).is_file():
            print(f"compare-layout: {label} DEF {path} does not exist")
            print("COMPARE-LAYOUT FAIL")
            return 1
        print(f"compare-layout: reading {path}", flush=True)
        macros, supplies, vias, missing = read_layout(path, set(args.macro))
        print(f"compare-layout: {len(macros)} macros, {len(supplies)} supply wires and vias, "
              f"{len(vias)} via definitions", flush=True)
        if missing or not macros or not supplies:
            print(f"compare-layout: {path} lacks {', '.join(sorted(missing)) or 'macros or supply wires'}")
            print("COMPARE-LAYOUT FAIL")
            return 1
        layouts[label] = (macros, supplies, vias)

    # The via definitions count only where a supply wire places them, since signal routing adds its own
    used = via_names(layouts["base"][1]) | via_names(layouts["ECO"][1])
    results = [
        compare("macros", layouts["base"][0], layouts["ECO"][0]),
        compare("supply wires and vias", layouts["base"][1], layouts["ECO"][1]),
        compare("supply via definitions", [layouts["base"][2].get(name, f"{name} undefined") for name in used],
                [layouts["ECO"][2].get(name, f"{name} undefined") for name in used]),
    ]
    print("COMPARE-LAYOUT PASS" if all(results) else "COMPARE-LAYOUT FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
