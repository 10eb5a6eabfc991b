#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_cell_swap.py  Hold or clock cells of the final DEF to spoil
# ----------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_components(lines):
    masters = {}
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                masters[match.group(2)] = (number, match.group(4))
    return masters


# Connections of every net, up to its first property or routing statement
def read_nets(lines):
    nets = []
    inside = False
    collecting = False
    for line in lines:
        if line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            text = line.strip()
            if text.startswith("- "):
                nets.append([])
                text = text[2:].partition(" ")[2]
                collecting = True
            if collecting:
                nets[-1].extend(CONNECTION.findall(text.split("+")[0]))
                collecting = "+" not in text and ";" not in text
    return nets


# Longest run of hold delay cells, each feeding only the next
def hold_chain(lines, masters):
    def is_hold_delay(name):
        return name.startswith("hold") and name in masters and masters[name][1].startswith("sg13g2_dlygate")

    following = {}
    for net in read_nets(lines):
        drivers = [inst for inst, pin in net if pin == "X" and is_hold_delay(inst)]
        loads = [inst for inst, pin in net if pin != "X"]
        if len(drivers) == 1 and len(loads) == 1 and is_hold_delay(loads[0]):
            following[drivers[0]] = loads[0]
    starts = set(following) - set(following.values())
    best = []
    for start in sorted(starts):
        chain = [start]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        if len(chain) > len(best):
            best = chain
    return best


def main():
    parser = argparse.ArgumentParser(description="Cell swaps that put one fault into the layout checks")
    parser.add_argument("fault", choices=["hold-chain", "clock-leaf"])
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.readlines()
    masters = read_components(lines)
    if not masters:
        sys.exit(f"{args.input}: no components")

    # Hold delay cells become the smallest buffer, which keeps every net and
    # so the extracted parasitics valid.
    if args.fault == "hold-chain":
        chosen = hold_chain(lines, masters)
        replacement = "sg13g2_buf_1"
        if len(chosen) < 2:
            sys.exit(f"{args.input}: no chain of hold delay cells")

    # A leaf buffer of a clock tree becomes a delay cell, with the same pins.
    else:
        leaves = sorted(name for name, (number, master) in masters.items()
                        if name.startswith("clkbuf_leaf") and re.fullmatch(r"sg13g2_buf_(8|16)", master))
        if not leaves:
            sys.exit(f"{args.input}: no leaf clock buffer")
        chosen = leaves[:1]
        replacement = "sg13g2_dlygate4sd3_1"

    # One instance and its new master a line
    with open(args.output, "w") as handle:
        for name in chosen:
            handle.write(f"{name} {replacement}\n")
            print(f"{name}: {masters[name][1]} -> {replacement}")


if __name__ == "__main__":
    main()
