#!/usr/bin/env python3
"""Routing layers that an ECO changed: the wires and vias of every net, as
two routed DEFs give them, compared net by net and counted per layer."""

import argparse
import collections
import re
import sys


def routed_nets(path):
    """Each regular net's routing as a set of (layer, segment) shapes."""
    nets = {}
    with open(path) as source:
        text = source.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_layers: {path} has no NETS section")
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        shapes = set()
        for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            shapes.add((layer, " ".join(words[1:]).split("+")[0].strip()))
        nets[name] = shapes
    return nets


def special_nets(path):
    with open(path) as source:
        text = source.read()
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_layers: {path} has no SPECIALNETS section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before, after = routed_nets(arguments.before), routed_nets(arguments.after)
    nets = collections.Counter()
    shapes = collections.Counter()
    changed = 0
    for name in set(before) | set(after):
        old, new = before.get(name, set()), after.get(name, set())
        if old == new:
            continue
        changed += 1
        difference = old ^ new
        for layer in {layer for layer, _ in difference}:
            nets[layer] += 1
        for layer, _ in difference:
            shapes[layer] += 1
    print(f"nets_changed {changed}")
    print(f"supply_nets_changed {'yes' if special_nets(arguments.before) != special_nets(arguments.after) else 'no'}")
    for layer in sorted(nets, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0))):
        print(f"layer {layer} nets {nets[layer]} shapes {shapes[layer]}")


if __name__ == "__main__":
    main()
