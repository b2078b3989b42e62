#!/usr/bin/env python3
"""Layers whose shapes an ECO changed, from the routing of two DEFs.

Every wire segment and via of the NETS and SPECIALNETS sections is keyed by its net, layer
and points. Segments found in only one of the two DEFs are counted by layer (a via by its
cut's name), with the nets they belong to. Components must be equal in both, or the run
stops, since a metal-only change moves no cell.
"""
import argparse
import collections
import re
import sys


def sections(path):
    components = {}
    routes = collections.Counter()
    section = None
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s+\d+", stripped)
            if match:
                section = match.group(1)
                continue
            if re.match(r"END (COMPONENTS|NETS|SPECIALNETS)", stripped):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                components[fields[1]] = " ".join(fields[2:])
                continue
            name = text.split()[1]
            layer = None
            for part in re.split(r"\s(?=\+ |NEW )", text):
                match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW)\s+(\S+)(.*)", part)
                if not match:
                    continue
                layer = match.group(1)
                shape = re.sub(r"\s+", " ", match.group(2).strip().rstrip(";"))
                routes[(section, name, layer, shape)] += 1
    return components, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()
    before_cells, before = sections(arguments.before)
    after_cells, after = sections(arguments.after)
    if not before or not after:
        print("eco_layers: no routing read")
        return 1
    if before_cells != after_cells:
        moved = [name for name in set(before_cells) | set(after_cells) if before_cells.get(name) != after_cells.get(name)]
        print("eco_layers: %d components differ, e.g. %s" % (len(moved), sorted(moved)[:5]))
        return 1
    removed = before - after
    added = after - before
    layers = collections.defaultdict(lambda: [0, 0, set()])
    for key, count in removed.items():
        layers[key[2]][0] += count
        layers[key[2]][2].add(key[1])
    for key, count in added.items():
        layers[key[2]][1] += count
        layers[key[2]][2].add(key[1])
    nets = sorted({key[1] for key in list(removed) + list(added)})
    print("components equal: %d" % len(before_cells))
    print("nets whose routing changed: %d" % len(nets))
    print("%-12s %8s %8s %6s" % ("layer", "removed", "added", "nets"))
    for layer in sorted(layers):
        old, new, names = layers[layer]
        print("%-12s %8d %8d %6d" % (layer, old, new, len(names)))
    print("nets: %s" % " ".join(nets))
    return 0


if __name__ == "__main__":
    sys.exit(main())
