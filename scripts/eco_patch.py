#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch from two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(200000)


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                    sequential.add(cell)
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    outputs[cell].add(pin)
    return outputs, sequential


# ----------------------------------------------------------------------------
# Flat gate-level netlist
# ----------------------------------------------------------------------------

# Output pins by name, a bus's bits by the bus's name
def is_output(outputs, master, pin):
    return pin.split('[')[0] in outputs[master]


# Cell function without the drive strength, as in sg13g2_nand2 of sg13g2_nand2_2
def function_of(master):
    return re.sub(r'_\d+$', '', master)


def name_of(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return token.strip()


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output'):
                self.declare(statement, self.inputs if head == 'input' else self.outputs)
                continue
            if head in ('wire', 'inout'):
                continue
            if head == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
            if not match:
                raise SystemExit(f'{path}: unparsed statement: {statement[:80]}')
            master, instance, pins = match.group(1), name_of(match.group(2)), match.group(3)
            if master not in outputs:
                raise SystemExit(f'{path}: {master} is in no Liberty file')
            connections = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)', pins):
                if net.startswith('{'):
                    bits = [name_of(bit) for bit in net.strip('{} ').split(',')]
                    for index, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
                elif net.strip():
                    connections[pin] = name_of(net)
            self.cells[instance] = (master, connections)
            for pin, net in connections.items():
                if is_output(outputs, master, pin):
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has several drivers')
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.master_outputs = outputs
        self.sequential = sequential
        self.memo = {}

    def declare(self, statement, ports):
        match = re.match(r'\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, flags=re.S)
        names = [name_of(name) for name in match.group(4).split(',')]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f'{name}[{bit}]')
            else:
                ports.add(name)

    def is_register(self, instance):
        master = self.cells[instance][0]
        return master in self.sequential or master.startswith('RM_')

    def inputs_of(self, instance):
        master, connections = self.cells[instance]
        return {pin: net for pin, net in connections.items() if not is_output(self.master_outputs, master, pin)}

    # Structural signature of a net: registers, macros and ports by name,
    # gates by master and the signatures of their inputs
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            key = ('port', net) if net in self.inputs else ('undriven', net)
        else:
            instance, pin = self.driver[net]
            master = self.cells[instance][0]
            if master in self.sequential or master.startswith('RM_'):
                key = ('register', instance, pin)
            elif function_of(master) in ('sg13g2_buf', 'sg13g2_dlygate4sd1', 'sg13g2_dlygate4sd2', 'sg13g2_dlygate4sd3'):
                key = ('buffer', self.signature(self.inputs_of(instance)['A']))
            else:
                inputs = sorted(self.inputs_of(instance).items())
                key = ('gate', function_of(master), pin, tuple((p, self.signature(n)) for p, n in inputs))
        digest = hashlib.sha1(repr(key).encode()).hexdigest()
        self.memo[net] = digest
        return digest


# ----------------------------------------------------------------------------
# Changed registers and their cones
# ----------------------------------------------------------------------------

def changed_registers(old, new, liberty, work, jobs):
    changed = {}
    for instance in sorted(new.cells):
        if not new.is_register(instance):
            continue
        pins = new.inputs_of(instance)
        if instance not in old.cells:
            changed[instance] = ('added', sorted(pins))
            continue
        if function_of(old.cells[instance][0]) != function_of(new.cells[instance][0]):
            raise SystemExit(f'{instance}: the register changed its cell, which the patch does not handle')
    for instance, pin in differing_inputs(old, new, liberty, work, jobs):
        changed.setdefault(instance, ('changed', []))[1].append(pin)
    removed = sorted(instance for instance in old.cells if old.is_register(instance) and instance not in new.cells)
    return changed, removed


# ----------------------------------------------------------------------------
# Functional comparison of the register inputs
# ----------------------------------------------------------------------------

# Writes the cones of some register inputs of one netlist as a combinational
# module. Register outputs, memory outputs and ports become inputs named by
# the table leaf_names, so that both netlists share them.
def cones_of(netlist, targets):
    gates = {}
    leaves = {}
    for instance, pin in targets:
        cone(netlist, netlist.inputs_of(instance)[pin], gates, leaves, ports_are_leaves=True)
    return gates, leaves


def write_cones(netlist, targets, gates, leaves, inputs, leaf_names, side, path):
    net_names = {}
    for instance in sorted(gates):
        master, connections = netlist.cells[instance]
        for pin, net in sorted(connections.items()):
            if is_output(netlist.master_outputs, master, pin):
                net_names[net] = f'{side}{len(net_names)}'
    for net in leaves:
        net_names[net] = leaf_names[leaves[net]]
    outputs = [f'o{index}' for index in range(len(targets))]
    with open(path, 'w') as out:
        out.write(f'module cones({", ".join(inputs + outputs)});\n')
        for name in inputs:
            out.write(f'  input {name};\n')
        for name in outputs:
            out.write(f'  output {name};\n')
        for name in sorted(set(net_names.values()) - set(inputs)):
            out.write(f'  wire {name};\n')
        for index, instance in enumerate(sorted(gates)):
            master, connections = netlist.cells[instance]
            pins = ', '.join(f'.{pin}({net_names[net]})' for pin, net in sorted(connections.items()))
            out.write(f'  {master} {side}g{index} ({pins});\n')
        for name, (instance, pin) in zip(outputs, targets):
            out.write(f'  assign {name} = {net_names[netlist.inputs_of(instance)[pin]]};\n')
        out.write('endmodule\n')


# Register inputs whose function differs. Each part's cones from both
# netlists form a miter in Yosys, whose outputs ABC's SAT sweeping reduces to
# a constant where the inputs are equal. Inputs alike in structure are equal
# without a proof, and an output that the sweep leaves open counts as changed.
def differing_inputs(old, new, liberty, work, jobs):
    import os
    import subprocess
    targets = []
    total = 0
    for instance in sorted(new.cells):
        if not new.is_register(instance) or instance not in old.cells:
            continue
        old_pins = old.inputs_of(instance)
        for pin, net in sorted(new.inputs_of(instance).items()):
            total += 1
            if pin not in old_pins:
                raise SystemExit(f'{instance}/{pin} is not in the old netlist')
            if old.signature(old_pins[pin]) != new.signature(net):
                targets.append((instance, pin))
    os.makedirs(work, exist_ok=True)
    leaf_names = {}
    parts = [targets[index::jobs] for index in range(jobs)]
    runs = []
    for index, part in enumerate(parts):
        if not part:
            continue
        old_gates, old_leaves = cones_of(old, part)
        new_gates, new_leaves = cones_of(new, part)
        for leaf in sorted(set(old_leaves.values()) | set(new_leaves.values())):
            leaf_names.setdefault(leaf, f'i{len(leaf_names)}')
        inputs = sorted(set(leaf_names[leaf] for leaf in list(old_leaves.values()) + list(new_leaves.values())))
        stem = f'{work}/part{index}'
        write_cones(old, part, old_gates, old_leaves, inputs, leaf_names, 'a', f'{stem}_old.v')
        write_cones(new, part, new_gates, new_leaves, inputs, leaf_names, 'b', f'{stem}_new.v')
        script = [f'read_liberty -lib {path}' for path in liberty[1:]]
        script += [f'read_liberty -ignore_miss_func {liberty[0]}',
                   f'read_verilog {stem}_old.v', 'rename cones gold',
                   f'read_verilog {stem}_new.v', 'rename cones gate',
                   'flatten gold gate', 'miter -equiv -flatten -make_outcmp gold gate miter',
                   'hierarchy -top miter', 'opt_clean', 'techmap', 'aigmap',
                   f'write_aiger -map {stem}.map {stem}.aig']
        with open(f'{stem}.ys', 'w') as out:
            out.write('\n'.join(script) + '\n')
        command = (f'yosys -q -l {stem}.yosys.log {stem}.ys && '
                   f'yosys-abc -c "read {stem}.aig; strash; fraig; write_aiger {stem}_swept.aig"')
        log = open(f'{stem}.log', 'w')
        runs.append((stem, part, subprocess.Popen(command, shell=True, stdout=log, stderr=log)))
    differing = []
    for stem, part, process in runs:
        if process.wait() != 0:
            raise SystemExit(f'{stem}: the miter failed, see {stem}.log')
        names = {}
        for line in open(f'{stem}.map'):
            words = line.split()
            if words[0] == 'output':
                names[int(words[1])] = words[3]
        with open(f'{stem}_swept.aig', 'rb') as handle:
            header = handle.readline().split()
            if header[0] != b'aig':
                raise SystemExit(f'{stem}_swept.aig is no AIGER file')
            literals = [int(handle.readline()) for _ in range(int(header[4]))]
        if len(literals) != len(part) + 1 or len(names) != len(literals):
            raise SystemExit(f'{stem}: {len(literals)} outputs for {len(part)} register inputs')
        for index, literal in enumerate(literals):
            name = names[index]
            if name == 'trigger':
                continue
            match = re.fullmatch(r'cmp_o(\d+)', name)
            if not match:
                raise SystemExit(f'{stem}: unknown output {name}')
            if literal != 1:
                differing.append(part[int(match.group(1))])
    print(f'register inputs {total}: alike in structure {total - len(targets)}, '
          f'proved equal {len(targets) - len(differing)}, differing or unproved {len(differing)}')
    return sorted(differing)


def cone(new, net, gates, leaves, ports_are_leaves=False, anchors=None):
    if net in leaves:
        return
    if anchors and net in anchors:
        leaves[net] = (anchors[net], 'D')
        return
    driver = new.driver.get(net)
    if driver is None and ports_are_leaves:
        leaves[net] = ('port', net)
        return
    if driver is None:
        raise SystemExit(f'cone reaches the undriven net or port {net}, which the patch does not handle')
    instance, pin = driver
    if new.is_register(instance) or new.cells[instance][0].startswith('RM_'):
        leaves[net] = (instance, pin)
        return
    if instance in gates:
        return
    gates[instance] = net
    for input_net in new.inputs_of(instance).values():
        cone(new, input_net, gates, leaves, ports_are_leaves, anchors)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist that the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--work', required=True, help='folder of the equivalence runs')
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--clock-pins', default='CLK,RESET_B,SET_B',
                        help='pins of added registers that take the net of a register with the same signature')
    parser.add_argument('--out', required=True, help='patch as Tcl data')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.liberty)
    old = Netlist(args.old, outputs, sequential)
    new = Netlist(args.new, outputs, sequential)
    changed, removed = changed_registers(old, new, args.liberty, args.work, args.jobs)
    if removed:
        raise SystemExit(f'registers removed by the change, which the patch does not handle: {removed[:10]}')

    clock_pins = set(args.clock_pins.split(','))
    registers = [instance for instance in new.cells if new.is_register(instance)]

    # Clock, reset and set pins of an added register join the built trees:
    # each takes the net of the nearest unchanged register of its own module
    # whose pin has the same signature, chosen once the register is placed.
    # Every other changed pin gets its cone copied.
    twins = {}
    sharing = {}
    for instance in sorted(registers):
        if instance in changed:
            continue
        for pin, net in new.inputs_of(instance).items():
            if pin in clock_pins:
                sharing.setdefault((instance.split('.')[0], pin, new.signature(net)), []).append(instance)

    # A net that is also the data input of an unchanged register exists in
    # the layout already, at that register's D pin, and is not copied.
    anchors = {}
    for instance in sorted(registers):
        if instance not in changed and 'D' in new.inputs_of(instance):
            anchors.setdefault(new.inputs_of(instance)['D'], instance)

    gates = {}
    leaves = {}
    roots = []
    for instance, (kind, pins) in changed.items():
        for pin in pins:
            net = new.inputs_of(instance)[pin]
            if kind == 'added' and pin in clock_pins:
                owners = sharing.get((instance.split('.')[0], pin, new.signature(net)))
                if not owners:
                    raise SystemExit(f'{instance}/{pin}: no unchanged register of its module shares its net')
                twins[(instance, pin)] = owners
                continue
            roots.append((instance, pin, net))
            cone(new, net, gates, leaves, anchors=anchors)

    # Names in a fixed order, so that the patch is the same on every run
    gate_names = {instance: f'{args.prefix}{index}' for index, instance in enumerate(sorted(gates))}
    net_names = {}
    for index, net in enumerate(sorted(set(gates.values()))):
        net_names[net] = f'{args.prefix}net_{index}'
    added = sorted(instance for instance, (kind, _) in changed.items() if kind == 'added')
    for instance in added:
        master, connections = new.cells[instance]
        for pin, net in connections.items():
            if is_output(outputs, master, pin):
                net_names[net] = instance.split('$')[0] + ('' if pin == 'Q' else f'_{pin}')

    def net_reference(net):
        if net in net_names:
            return f'new {net_names[net]}'
        instance, pin = leaves[net]
        return f'pin {tcl_word(instance)} {pin}'

    with open(args.out, 'w') as out:
        out.write('# Functional patch, generated by scripts/eco_patch.py\n')
        out.write(f'# old {args.old}\n# new {args.new}\n\n')
        out.write('set patch_registers {\n')
        for instance in added:
            out.write(f'    {tcl_word(instance)} {new.cells[instance][0]}\n')
        out.write('}\n\nset patch_gates {\n')
        for instance in sorted(gates):
            master, connections = new.cells[instance]
            out.write(f'    {gate_names[instance]} {master}\n')
        out.write('}\n\nset patch_nets {\n')
        for net in sorted(net_names.values()):
            out.write(f'    {net}\n')
        out.write('}\n\n# Instance, pin and net: new NAME or pin INSTANCE PIN of the start\n')
        out.write('set patch_connections {\n')
        for instance in sorted(gates):
            master, connections = new.cells[instance]
            for pin, net in sorted(connections.items()):
                if is_output(outputs, master, pin):
                    out.write(f'    {{{gate_names[instance]} {pin} {{new {net_names[net]}}}}}\n')
                else:
                    out.write(f'    {{{gate_names[instance]} {pin} {{{net_reference(net)}}}}}\n')
        for instance in added:
            master, connections = new.cells[instance]
            for pin, net in sorted(connections.items()):
                if is_output(outputs, master, pin):
                    out.write(f'    {{{tcl_word(instance)} {pin} {{new {net_names[net]}}}}}\n')
        out.write('}\n\n# Changed register pins, which leave their old cones\n')
        out.write('set patch_roots {\n')
        for instance, pin, net in roots:
            out.write(f'    {{{tcl_word(instance)} {pin} {{{net_reference(net)}}}}}\n')
        out.write('}\n\n# Register pins that take the net of the nearest of several registers\n')
        out.write('set patch_shared {\n')
        for (instance, pin), owners in sorted(twins.items()):
            out.write(f'    {{{tcl_word(instance)} {pin} {{{" ".join(tcl_word(owner) for owner in owners)}}}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as report:
        moved = [instance for instance, (kind, _) in changed.items() if kind == 'changed']
        report.write(f'registers added {len(added)}, changed {len(moved)}, removed 0\n')
        report.write(f'gates copied {len(gates)}, cone inputs {len(leaves)}\n')
        for instance, (kind, pins) in changed.items():
            report.write(f'{kind:8s} {instance} {",".join(pins)}\n')
        for net, (instance, pin) in sorted(leaves.items(), key=lambda item: item[1]):
            report.write(f'input    {instance}/{pin}\n')
    print(open(args.report).read().split('\n')[0])
    print(open(args.report).read().split('\n')[1])


if __name__ == '__main__':
    main()
