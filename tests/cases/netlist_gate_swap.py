#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_gate_swap.py  Netlist fault: one NAND gate becomes a NOR
# ----------------------------------------------------------------------------
"""Writes a copy of a flat netlist in which the first sg13g2_nand2_1 instance
is an sg13g2_nor2_1. Both cells have pins A, B and Y, so the copy still reads,
and the equivalence check must fail on it."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_gate_swap.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()
    match = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", text, re.M)
    if match is None:
        sys.exit("netlist_gate_swap: no sg13g2_nand2_1 in " + sys.argv[1])
    text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + match.group(3) + \
        text[match.end():]
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print("netlist_gate_swap: " + match.group(3) + " is now sg13g2_nor2_1")


if __name__ == "__main__":
    main()
