#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_crossing.py  Registers fed by flops of another reset
# ----------------------------------------------------------------------------
"""Find every register that is cleared by some reset inputs and takes its
next state, through logic alone, from a flop that another reset input
clears asynchronously. Such a clear can fall inside the register's setup or
hold window. Stages named sync_first are synchronizer inputs and are exempt.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

FLOPS = {'$adff', '$adffe', '$dff', '$dffe', '$sdff', '$sdffe', '$sdffce',
         '$aldff', '$aldffe', '$dffsr', '$dffsre', '$ff', '$dlatch', '$adlatch'}
CLEAR_PORTS = ('ARST', 'CLR', 'SET', 'AD', 'ALOAD')
DATA_PORTS = ('D', 'EN', 'SRST', 'CE')
SYNCHRONIZER = re.compile(r'(^|\.)sync_first$')


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def elaborate(files, top, libraries, parameters, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f'{top}.json'
    script = [f'read_liberty -lib {library}' for library in libraries]
    script.append('read_slang ' + ' '.join(str(f) for f in files) + f' --top {top} '
                  + ' '.join(f'-G {p}' for p in parameters))
    script += [f'hierarchy -top {top}', 'proc', 'flatten', 'opt_clean',
               f'write_json {netlist}']
    result = subprocess.run(['yosys', '-q', '-l', str(work / 'elaborate.log'),
                             '-p', '; '.join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'elaboration failed: {result.stderr.strip()[-400:]}')
    return json.loads(netlist.read_text())['modules'][top]


class Design:
    def __init__(self, module, resets):
        self.cells = module['cells']
        self.drivers = {}
        self.names = {}
        self.resets = {}
        for name, port in module['ports'].items():
            if port['direction'] == 'input' and name in resets:
                for bit in port['bits']:
                    self.resets[bit] = name
        for name, net in sorted(module['netnames'].items(), key=lambda item: (item[0].startswith('$'), len(item[0]))):
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int) and bit not in self.names:
                    suffix = f'[{index}]' if len(net['bits']) > 1 else ''
                    self.names[bit] = name + suffix
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for port, bits in cell['connections'].items():
                if directions.get(port) == 'output':
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port)
        self.flops = {name for name, cell in self.cells.items() if cell['type'] in FLOPS}
        self.class_memo = {}

    def inputs(self, cell_name, ports=None):
        cell = self.cells[cell_name]
        directions = cell.get('port_directions', {})
        for port, bits in cell['connections'].items():
            if directions.get(port) != 'input':
                continue
            if ports is not None and port not in ports:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    yield bit

    def blackbox(self, cell_name):
        return not self.cells[cell_name]['type'].startswith('$')

    # Reset inputs that reach a net through logic and asynchronous clears
    def reset_class(self, bit):
        if bit in self.class_memo:
            return self.class_memo[bit]
        self.class_memo[bit] = frozenset()
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            if current in self.resets:
                found.add(self.resets[current])
                continue
            driver = self.drivers.get(current)
            if driver is None:
                continue
            cell_name, _ = driver
            if cell_name in self.flops:
                for clear in self.inputs(cell_name, CLEAR_PORTS):
                    found |= self.reset_class(clear)
                continue
            if self.blackbox(cell_name):
                continue
            for source in self.inputs(cell_name):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        self.class_memo[bit] = frozenset(found)
        return self.class_memo[bit]

    def flop_class(self, cell_name):
        result = set()
        for clear in self.inputs(cell_name, CLEAR_PORTS):
            result |= self.reset_class(clear)
        return frozenset(result)

    # Flops whose outputs reach the flop's next state through logic alone
    def data_sources(self, cell_name):
        sources = set()
        stack = list(self.inputs(cell_name, DATA_PORTS))
        seen = set(stack)
        while stack:
            current = stack.pop()
            driver = self.drivers.get(current)
            if driver is None:
                continue
            source_cell, _ = driver
            if source_cell in self.flops:
                sources.add(source_cell)
                continue
            if self.blackbox(source_cell):
                continue
            for source in self.inputs(source_cell):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return sources

    def register_name(self, cell_name):
        bits = [bit for bit in self.cells[cell_name]['connections'].get('Q', []) if isinstance(bit, int)]
        if not bits:
            return cell_name
        return re.sub(r'\[\d+\]$', '', self.names.get(bits[0], cell_name))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def crossings(design):
    found = {}
    for flop in sorted(design.flops):
        target_class = design.flop_class(flop)
        if not target_class:
            continue
        target = design.register_name(flop)
        if SYNCHRONIZER.search(target):
            continue
        for source in design.data_sources(flop):
            source_class = design.flop_class(source)
            foreign = source_class - target_class
            if foreign:
                key = (target, design.register_name(source))
                found[key] = (target_class, source_class)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--parameter', action='append', default=[])
    parser.add_argument('--reset', action='append', required=True, help='reset input port')
    parser.add_argument('--work', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('files', nargs='+')
    arguments = parser.parse_args()

    files = [Path(name) for name in arguments.files]
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        sys.exit(f'missing sources: {" ".join(missing)}')
    module = elaborate(files, arguments.top, arguments.liberty, arguments.parameter, Path(arguments.work))
    design = Design(module, set(arguments.reset))

    cleared = [flop for flop in design.flops if design.flop_class(flop)]
    if not cleared or len(design.resets) != len(arguments.reset):
        sys.exit('no reset input or no cleared register found')

    found = crossings(design)
    lines = [f'top {arguments.top}: {len(design.flops)} flop cells, {len(cleared)} cleared by a reset input',
             f'crossings: {len(found)}']
    for (target, source), (target_class, source_class) in sorted(found.items()):
        lines.append(f'{target} ({",".join(sorted(target_class))}) <- {source} ({",".join(sorted(source_class))})')
    lines.append('RESET CROSSING ' + ('FAIL' if found else 'PASS'))
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())
