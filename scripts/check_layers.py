#!/usr/bin/env python3
#==============================================================
# check_layers.py  Signal routing layers of a routed DEF
#==============================================================
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def sections(path):
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ("NETS", "PINS", "SPECIALNETS"):
                name = words[0]
                lines = []
            elif name is not None and words[:2] == ["END", name]:
                yield name, " ".join(lines)
                name = None
            elif name is not None:
                lines.append(line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", default="Metal5")
    args = parser.parse_args()
    top = LAYERS.index(args.top)

    found = {}
    for name, text in sections(args.def_file):
        found[name] = text
    for name in ("NETS", "PINS"):
        if name not in found:
            print(f"FAIL  {name} section missing in {args.def_file}")
            return 1

    # Net wiring by layer
    wires = {}
    above = {}
    for item in found["NETS"].split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", item):
            if layer not in LAYERS:
                print(f"FAIL  net {net}: unknown layer {layer}")
                return 1
            wires[layer] = wires.get(layer, 0) + 1
            if LAYERS.index(layer) > top:
                above.setdefault(net, set()).add(layer)
    if not wires:
        print("FAIL  no routed signal wire found")
        return 1

    # Port pins by layer
    pins = {}
    for item in found["PINS"].split(";"):
        for layer in re.findall(r"\+\s+LAYER\s+(\S+)", item):
            pins[layer] = pins.get(layer, 0) + 1

    print("signal wire segments by layer: " + ", ".join(f"{layer} {wires.get(layer, 0)}" for layer in LAYERS))
    print("port pins by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(pins.items())))
    if above:
        for net in sorted(above)[:10]:
            print(f"FAIL  net {net} routed on {' '.join(sorted(above[net]))}, above {args.top}")
        print(f"check_layers: {len(above)} nets routed above {args.top}")
        return 1
    print(f"pass  signal wiring on Metal1 to {args.top} only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
