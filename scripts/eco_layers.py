#!/usr/bin/env python3
"""Nets whose routes differ between two DEF files, with their layers."""

import re
import sys


# Read each net's routing from the NETS section
def read_routes(path):
    routes = {}
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0]
        name = name.replace("\\", "")
        routing = block.split("+ ROUTED", 1)
        routes[name] = routing[1] if len(routing) > 1 else ""
    return routes


# Layers and vias named in a net's routing
def layers(routing):
    found = {}
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        found[words[0]] = found.get(words[0], 0) + 1
        for word in words[1:]:
            if not re.fullmatch(r"[-\d*]+|RECT|MASK|\+|;|SHAPE|STRIPE|VIRTUAL", word) and not word.startswith("M"):
                found[word] = found.get(word, 0) + 1
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_layers.py BASE.def CHANGED.def")
    base = read_routes(sys.argv[1])
    changed = read_routes(sys.argv[2])
    total = {}
    names = sorted(set(base) | set(changed))
    differ = [name for name in names if base.get(name) != changed.get(name)]
    for name in differ:
        state = "new" if name not in base else "gone" if name not in changed else "rerouted"
        used = layers(changed.get(name, ""))
        for layer, count in used.items():
            total[layer] = total.get(layer, 0) + count
        print(f"eco_layers: {state:8} {name}: " + " ".join(f"{layer} {count}" for layer, count in sorted(used.items())))
    print(f"eco_layers: {len(differ)} of {len(names)} nets differ; their layers and vias: "
          + " ".join(f"{layer} {count}" for layer, count in sorted(total.items())))


if __name__ == "__main__":
    main()
