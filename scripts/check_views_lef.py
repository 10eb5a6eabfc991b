#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views_lef.py  Abstract against the final DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

from pin_table import read_pins

TOLERANCE = 0.001


def read_dump(path):
    size = None
    pins = defaultdict(list)
    kinds = {}
    obstructions = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "size":
                size = [float(value) for value in fields[1:3]]
            elif fields[0] == "pin":
                name, use, direction, layer = fields[1:5]
                pins[name].append((layer, [float(value) for value in fields[5:9]]))
                kinds[name] = (use, direction)
            elif fields[0] == "obstruction":
                obstructions[fields[1]].append([float(value) for value in fields[2:6]])
            else:
                sys.exit(f"check_views_lef: unread line in {path}: {line.strip()}")
    if size is None or not pins:
        sys.exit(f"check_views_lef: {path} has no size or no pins")
    return size, pins, kinds, obstructions


def routed_layers(path):
    """Layers of every wire and via in the DEF's net sections."""
    layers = set()
    section = None
    wire = re.compile(r"(?:ROUTED|NEW) (\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith(("SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                layers.update(wire.findall(line))
    return layers


def same_boxes(first, second):
    key = lambda shape: (shape[0], [round(value, 3) for value in shape[1]])
    first = sorted(first, key=key)
    second = sorted(second, key=key)
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(x - y) <= TOLERANCE for x, y in zip(a[1], b[1])) for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="Abstract against the final DEF")
    parser.add_argument("dump", help="outline, pins and obstructions as the layout tool read the LEF")
    parser.add_argument("def_file")
    args = parser.parse_args()

    die, def_pins = read_pins(args.def_file)
    size, lef_pins, kinds, obstructions = read_dump(args.dump)
    faults = []

    # Outline
    outline = [die[2] - die[0], die[3] - die[1]]
    if any(abs(a - b) > TOLERANCE for a, b in zip(size, outline)):
        faults.append(f"outline {size[0]:.3f} x {size[1]:.3f} um, DEF {outline[0]:.3f} x {outline[1]:.3f} um")

    # Pins
    uses = {"POWER": "POWER", "GROUND": "GROUND"}
    for pin in def_pins:
        name = pin["name"]
        if name not in lef_pins:
            faults.append(f"pin {name} is not in the abstract")
            continue
        shapes = [(layer, [value - origin for value, origin in zip(box, die[:2] * 2)]) for layer, box in pin["shapes"]]
        if not same_boxes(shapes, lef_pins[name]):
            faults.append(f"pin {name} has other shapes than in the DEF")
        use, direction = kinds[name]
        if uses.get(pin["use"], "SIGNAL") != use or pin["direction"] != direction:
            faults.append(f"pin {name} is {use} {direction} in the abstract and {pin['use']} {pin['direction']} in the DEF")
    for name in sorted(set(lef_pins) - {pin["name"] for pin in def_pins}):
        faults.append(f"pin {name} is not in the DEF")

    # Obstructions cover the outline on every layer that the block routes on.
    layers = routed_layers(args.def_file)
    if not layers:
        faults.append("the DEF has no routed layer")
    for layer in sorted(layers):
        covered = any(box[0] <= TOLERANCE and box[1] <= TOLERANCE and box[2] >= size[0] - TOLERANCE
                      and box[3] >= size[1] - TOLERANCE for box in obstructions.get(layer, []))
        if not covered:
            faults.append(f"layer {layer} is routed in the block and not obstructed over the outline")

    signals = sum(1 for kind in kinds.values() if kind[0] not in ("POWER", "GROUND"))
    print(f"abstract: {size[0]:.2f} x {size[1]:.2f} um, {len(lef_pins)} pins ({signals} signal), "
          f"obstructions on {', '.join(sorted(obstructions))}, DEF routes on {', '.join(sorted(layers))}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"abstract: {len(faults)} differences from the DEF, FAILED")
        sys.exit(1)
    print("abstract: agrees with the DEF, PASSED")


if __name__ == "__main__":
    main()
