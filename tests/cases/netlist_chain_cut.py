#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_chain_cut.py  Netlist fault: one scan chain cut in the middle
# ----------------------------------------------------------------------------
"""Writes a copy of a flat netlist in which the scan data input of one flop,
the middle one in file order that a flop (not a port) feeds, is tied low.
Its chain then shows a short length and wrong content at scan_out."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_chain_cut.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()
    inner = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)
             if not match.group(1).strip().startswith("scan_in")]
    if not inner:
        sys.exit("netlist_chain_cut: no scan data input fed by a flop in " + sys.argv[1])
    match = inner[len(inner) // 2]
    text = text[:match.start()] + ".SCD(1'b0)" + text[match.end():]
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print("netlist_chain_cut: SCD from " + match.group(1).strip() + " tied low")


if __name__ == "__main__":
    main()
