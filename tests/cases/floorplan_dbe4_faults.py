#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_dbe4_faults.py  Four-channel placed DEF with one floorplan fault
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FIFO_LOW = r"u_fifo\.u_memory_low\.u_macro"
CAPTURE = r"u_channel_mem\\\[{}\\\]\.u_capture\.u_memory\.u_macro"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def component_line(lines, pattern):
    statement = re.compile(r"^\s*-\s+" + pattern + r"\s")
    found = [number for number, line in enumerate(lines) if statement.match(line)]
    if len(found) != 1:
        sys.exit(f"floorplan_dbe4_faults: {len(found)} components match {pattern}")
    return found[0]


# The FIFO low half moves west off the east edge of the core.
def fifo_off_edge(lines, microns, dbu):
    number = component_line(lines, FIFO_LOW)
    match = PLACE.search(lines[number])
    x = int(match.group(2)) - round(microns * dbu)
    lines[number] = PLACE.sub(f"+ {match.group(1)} ( {x} {match.group(3)} ) {match.group(4)}", lines[number])
    return f"FIFO low half moved {microns:g} um west"


# Channels 0 and 1 trade places in the north row, which keeps every size
# and gap.
def capture_swap(lines, microns, dbu):
    first = component_line(lines, CAPTURE.format(0))
    second = component_line(lines, CAPTURE.format(1))
    place_first = PLACE.search(lines[first]).group(0)
    place_second = PLACE.search(lines[second]).group(0)
    lines[first] = lines[first].replace(place_first, place_second)
    lines[second] = lines[second].replace(place_second, place_first)
    return "capture SRAMs of channels 0 and 1 swapped"


# A spare flop renamed out of the spare cells, so that it stands for a scan
# flop that no chain holds. Its nets follow the new name.
def spare_renamed(lines, microns, dbu):
    statement = re.compile(r"^\s*-\s+(spare_\d+_\d+)\s+" + SPARE_FLOP + r"\s")
    names = [match.group(1) for match in map(statement.match, lines) if match]
    if not names:
        sys.exit(f"floorplan_dbe4_faults: no spare {SPARE_FLOP}")
    old = names[0]
    new = "held" + old[len("spare"):]
    pattern = re.compile(r"(?<![\w\\])" + re.escape(old) + r"(?=\s)")
    for number, line in enumerate(lines):
        if old in line:
            lines[number] = pattern.sub(new, line)
    return f"spare flop {old} renamed {new}"


FAULTS = {"fifo-off-edge": fifo_off_edge, "capture-swap": capture_swap, "spare-renamed": spare_renamed}


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a four-channel placed DEF with one fault")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--microns", type=float, default=10.0, help="distance of the FIFO move")
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.readlines()
    units = [line for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        sys.exit(f"floorplan_dbe4_faults: {args.input} has no units")
    dbu = int(units[0].split()[3])

    done = FAULTS[args.fault](lines, args.microns, dbu)
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{args.output}: {done}")


if __name__ == "__main__":
    main()
