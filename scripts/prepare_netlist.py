#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare_netlist.py  Netlist copy for the equivalence check
# ----------------------------------------------------------------------------
"""Writes a copy of a flat Verilog netlist in which the named ports of the top
module are internal wires, inputs to tie low are internal wires driven by 0,
latches whose instance names match a pattern are replaced by a connection
from D to Q, and cells whose instance names match a pattern are dropped with
the nets that only they use."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\)\s*;[ \t]*\n", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"prepare_netlist: module {top} not found")
    ports = [name.strip() for name in header.group(1).split(",") if name.strip()]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"prepare_netlist: {top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]

    # Declarations become wires, so drivers and loads stay connected
    for name in names:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" +
                                 re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", body)
        if count != 1:
            sys.exit(f"prepare_netlist: {count} declarations of {name} in {top}")

    new_header = "module " + top + " (" + ",\n    ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def tie_low(text, top, names):
    text = remove_ports(text, top, names)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\)\s*;", text, re.S)
    body_end = text.find("endmodule", header.end())
    ties = "".join(f"  assign {name} = 1'b0 ;\n" for name in names)
    return text[:body_end] + ties + text[body_end:]


def bypass_latches(text, pattern):
    bypassed = []

    def replace(match):
        name = match.group(3).strip()
        if match.group(2) in ("module", "assign") or not fnmatch.fnmatchcase(name, pattern):
            return match.group(0)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
        if "D" not in pins or "Q" not in pins:
            sys.exit(f"prepare_netlist: {name} ({match.group(2)}) has no D and Q")
        bypassed.append(name)
        # An escaped name ends at white space, so one stays before the semicolon
        return f"{match.group(1)}assign {pins['Q']} = {pins['D']} ;\n"

    return INSTANCE.sub(replace, text), bypassed


def remove_cells(text, top, patterns):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"prepare_netlist: module {top} not found")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    removed = []
    nets = set()

    def replace(match):
        name = match.group(3).strip()
        if match.group(2) in ("module", "assign") or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return match.group(0)
        nets.update(net.strip() for pin, net in CONNECTION.findall(match.group(4)) if net.strip())
        removed.append(name)
        return ""

    body = INSTANCE.sub(replace, body)
    if not removed:
        sys.exit(f"prepare_netlist: no instance of {top} matches {' or '.join(patterns)}")

    # A net goes with the cells once its declaration is all that is left of
    # it. Bus bits and nets that other cells, ports or assignments use stay.
    references = Counter(IDENTIFIER.findall(body))
    unused = {net for net in nets if references[net] == 1 and IDENTIFIER.fullmatch(net)}
    dropped = []

    def drop(match):
        if match.group(1) not in unused:
            return match.group(0)
        dropped.append(match.group(1))
        return ""

    body = re.sub(r"^[ \t]*wire[ \t]+(\S+)[ \t]*;[ \t]*\n", drop, body, flags=re.M)
    return text[:header.end()] + body + text[body_end:], removed, len(dropped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-low", action="append", default=[], metavar="PORT", help="input port to tie low")
    parser.add_argument("--bypass", metavar="PATTERN", help="instance names of latches to bypass")
    parser.add_argument("--remove", action="append", default=[], metavar="PATTERN",
                        help="instance names of cells to drop, such as spare cells")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.tie_low:
        text = tie_low(text, args.top, args.tie_low)
    bypassed = []
    if args.bypass:
        text, bypassed = bypass_latches(text, args.bypass)
    removed = []
    if args.remove:
        text, removed, dropped = remove_cells(text, args.top, args.remove)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"prepare_netlist: {len(args.remove_port)} ports made internal, {len(args.tie_low)} tied low, "
          f"{len(bypassed)} latches bypassed"
          + (f" ({', '.join(bypassed)})" if bypassed else "")
          + (f", {len(removed)} cells and {dropped} nets removed ({', '.join(args.remove)})" if removed else ""))


if __name__ == "__main__":
    main()
