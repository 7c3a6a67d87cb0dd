#!/usr/bin/env python3
"""Masks that a metal-only change touched, for its record: the routing of every net in the start DEF and the final
DEF, compared segment by segment, with the layers of the wires and the vias that differ, and the components,
compared by name, master, place and orientation. Exits 2 on a file it cannot read."""

import argparse
import collections
import re
import sys


def read(path):
    try:
        open(path).close()
    except OSError as error:
        print(f"mask_diff: {error}", file=sys.stderr)
        sys.exit(2)
    components = {}
    routes = collections.defaultdict(set)
    vias = {}
    section = None
    net = None
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS") and len(words) > 1 and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
            section = None
            continue
        if section == "VIAS":
            if words[0] == "-":
                via = words[1]
                vias[via] = set()
            elif via and "+ RECT" in line:
                vias[via].add(line.split("+ RECT")[1].split()[0])
        elif section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = " ".join(words[2:])
        elif section in ("NETS", "SPECIALNETS"):
            if words[0] == "-":
                net = (section, words[1])
            if net is None:
                continue
            # one routing statement: a layer, its points and maybe a via
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", line)[1:]:
                tokens = statement.replace(";", " ").split()
                if tokens:
                    routes[net].add(" ".join(tokens))
    return components, routes, vias


def layers_of(statement, vias):
    tokens = statement.split()
    found = {tokens[0]}
    for token in tokens[1:]:
        if token in vias:
            found |= vias[token]
        elif re.match(r"^V\d|^VIA|_V\d", token) or token in vias:
            found.add(token)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--nets", help="file to write the names of the nets whose routing changed")
    args = parser.parse_args()

    start_components, start_routes, start_vias = read(args.start)
    final_components, final_routes, final_vias = read(args.final)
    vias = {**start_vias, **final_vias}
    moved = sorted(name for name in set(start_components) | set(final_components)
                   if start_components.get(name) != final_components.get(name))
    changed_layers = collections.Counter()
    nets = set()
    for net in set(start_routes) | set(final_routes):
        before = start_routes.get(net, set())
        after = final_routes.get(net, set())
        if before == after:
            continue
        nets.add(net)
        for statement in before ^ after:
            for layer in layers_of(statement, vias):
                changed_layers[layer] += 1
    print(f"mask_diff: {len(nets)} nets with changed routing, {len(moved)} components changed")
    if args.nets:
        with open(args.nets, "w") as out:
            out.write("\n".join(sorted(name.replace("\\", "") for _, name in nets)) + "\n")
    for layer, count in sorted(changed_layers.items()):
        print(f"mask_diff: layer {layer}: {count} segments or vias changed")
    if moved:
        print(f"mask_diff: components changed: {' '.join(moved[:10])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
