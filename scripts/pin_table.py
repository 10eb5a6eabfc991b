#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py  Pin and supply tables from the final DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


# A supply shape whose centre lies this close to the outline belongs to the ring.
RING_REACH = 20.0


def fail(message):
    sys.exit(f"pin_table: {message}")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_pins(path):
    """Returns the die box in um and every pin as a dict of its shapes."""
    units = None
    die = None
    pins = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"the die area is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("PINS "):
                expected = int(line.split()[1])
                pins = read_pin_section(stream)
                break
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if len(pins) != expected:
        fail(f"{path} declares {expected} pins and holds {len(pins)}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins:
        pin["shapes"] = [(layer, [value * scale for value in box]) for layer, box in pin["shapes"]]
    return die, pins


def read_pin_section(stream):
    pins = []
    pin = None
    offsets = []
    for line in stream:
        text = line.strip()
        if text.startswith("END PINS"):
            return pins
        if text.startswith("- "):
            fields = text.split()
            pin = {"name": fields[1], "use": "SIGNAL", "direction": None, "shapes": []}
            pins.append(pin)
            offsets = []
        if pin is None:
            fail(f"a pin line stands before any pin: {text}")
        match = re.search(r"\+ USE (\w+)", text)
        if match:
            pin["use"] = match.group(1)
        match = re.search(r"\+ DIRECTION (\w+)", text)
        if match:
            pin["direction"] = match.group(1)
        match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            offsets.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            continue
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            if match.group(4) != "N":
                fail(f"pin {pin['name']} has orientation {match.group(4)}")
            x, y = int(match.group(2)), int(match.group(3))
            for layer, (x1, y1, x2, y2) in offsets:
                pin["shapes"].append((layer, [x + x1, y + y1, x + x2, y + y2]))
            offsets = []
            continue
        if text.startswith("+ PORT") or text.startswith("- "):
            continue
        fail(f"unread line in the pin section: {text}")
    fail("the pin section has no end")


# ----------------------------------------------------------------------------
# Signal pins by edge and bus
# ----------------------------------------------------------------------------

def edge_of(box, die):
    x1, y1, x2, y2 = box
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.001:
        fail(f"a pin shape at {box} does not touch the outline")
    return edge


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_widths(pins):
    widths = defaultdict(int)
    for pin in pins:
        widths[bus_of(pin["name"])[0]] += 1
    return widths


def signal_rows(die, pins, channels, channel_buses):
    widths = bus_widths(pins)
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        bus, bit = bus_of(pin["name"])
        group = bus
        if bus in channel_buses:
            if widths[bus] % channels:
                fail(f"{bus} has {widths[bus]} bits, not a multiple of {channels} channels")
            group = (bit // (widths[bus] // channels), bus)
        groups[(edge, group)].append((bit, along, layer, pin["direction"]))
    rows = []
    for (edge, group), members in groups.items():
        bus = group[1] if isinstance(group, tuple) else group
        layers = sorted({member[2] for member in members})
        directions = sorted({member[3] for member in members})
        positions = [member[1] for member in members]
        bits = [member[0] for member in members if member[0] is not None]
        name = f"{bus}[{max(bits)}:{min(bits)}]" if bits else bus
        channel = group[0] if isinstance(group, tuple) else "-"
        rows.append({"edge": edge, "channel": channel, "name": name, "count": len(members), "layer": ",".join(layers),
                     "direction": ",".join(d.lower() for d in directions),
                     "low": min(positions), "high": max(positions)})
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row["edge"]], row["channel"] == "-", str(row["channel"]),
                               -row["high"] if row["edge"] in ("west", "east") else row["low"]))
    return rows


# ----------------------------------------------------------------------------
# Supply pins by net and layer
# ----------------------------------------------------------------------------

def supply_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            vertical = box[3] - box[1] > box[2] - box[0]
            width = round(box[2] - box[0] if vertical else box[3] - box[1], 3)
            by_layer[(layer, width, vertical)].append(box)
        for (layer, width, vertical), boxes in sorted(by_layer.items()):
            widths = {width}
            heights = {width}
            centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            spans = {(round(box[1], 3), round(box[3], 3)) if vertical else (round(box[0], 3), round(box[2], 3))
                     for box in boxes}
            low, high = (die[0], die[2]) if vertical else (die[1], die[3])
            ring = all(min(centre - low, high - centre) < RING_REACH for centre in centres)
            rows.append({"net": pin["name"], "layer": layer, "count": len(boxes), "kind": "ring" if ring else "straps",
                         "direction": "vertical" if vertical else "horizontal",
                         "width": "/".join(f"{value:.2f}" for value in sorted(widths if vertical else heights)),
                         "pitch": "-" if ring else "/".join(f"{value:.2f}" for value in sorted(pitches)),
                         "first": centres[0], "last": centres[-1],
                         "span": "/".join(f"{low:.2f} to {high:.2f}" for low, high in sorted(spans))})
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin tables of a block from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("--channels", type=int, default=1, help="channel count of the split buses")
    parser.add_argument("--split", nargs="*", default=[], help="buses to split by channel")
    parser.add_argument("--out", help="file for the tables, else standard output")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    signals = signal_rows(die, pins, args.channels, set(args.split))
    supplies = supply_rows(die, pins)
    if not signals or not supplies:
        fail(f"{args.def_file} has no signal pins or no supply pins")

    signal_table = rst_table(
        ["Edge", "Channel", "Port", "Pins", "Direction", "Layer", "From (um)", "To (um)"],
        [[row["edge"], row["channel"], f"``{row['name']}``", row["count"], row["direction"], row["layer"],
          f"{row['low']:.2f}", f"{row['high']:.2f}"] for row in signals])
    supply_table = rst_table(
        ["Net", "Layer", "Shape", "Count", "Direction", "Width (um)", "Pitch (um)", "First (um)", "Last (um)",
         "Extent (um)"],
        [[row["net"], row["layer"], row["kind"], row["count"], row["direction"], row["width"], row["pitch"],
          f"{row['first']:.2f}", f"{row['last']:.2f}", row["span"]] for row in supplies])
    outline = f"Outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {sum(row['count'] for row in signals)} signal pins"
    text = f"{outline}\n\n{signal_table}\n\n{supply_table}\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
