#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from eco_netlist import Library, Netlist, Simulator, drivers, loads, register_base  # noqa: E402


def matches(name, patterns):
    return any(re.fullmatch('.*'.join(map(re.escape, pattern.split('*'))), name) for pattern in patterns)


class Patched:
    """The routed netlist as the plan changes it."""

    def __init__(self, netlist):
        self.inputs = netlist.inputs
        self.outputs = netlist.outputs
        self.assigns = netlist.assigns
        self.assigned = {source for target, source in netlist.assigns}
        self.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}


class Plan:
    def __init__(self, arguments):
        self.arguments = arguments
        self.prefix = arguments.prefix
        self.library = Library(arguments.liberty)
        self.new = Netlist(arguments.patched)
        self.old = Netlist(arguments.routed)
        self.step = Netlist(arguments.step)
        self.patched = Patched(self.old)
        self.records = []
        self.count = 0
        self.added = []
        self.moved = {}
        self.copied = {}
        self.complements = {}
        self.register_records = {}

        self.new_driver = drivers(self.new, self.library)
        self.old_driver = drivers(self.old, self.library)

        # REGISTERS BY NAME
        sequential = self.library.sequential
        self.new_registers = {register_base(name): name for name, (master, pins) in self.new.cells.items()
                              if master in sequential and 'D' in pins}
        self.old_registers = {register_base(name): name for name, (master, pins) in self.old.cells.items()
                              if master in sequential and 'D' in pins}
        self.added_registers = sorted(set(self.new_registers) - set(self.old_registers))

    # RECORDS
    def name(self, kind):
        self.count += 1
        return '%s%s_%d' % (self.prefix, kind, self.count)

    def net(self, name=None):
        name = name or self.name('net')
        self.records.append(['net', name])
        return name

    def cell(self, master, connections, name=None):
        name = name or self.name('cell')
        self.records.append(['cell', name, master, connections])
        self.patched.cells[name] = (master, connections)
        self.added.append(name)
        return name

    def move(self, cell, pin, net):
        self.records.append(['move', cell, pin, net])
        self.patched.cells[cell][1][pin] = net
        self.moved[(cell, pin)] = net

    def register_net(self, base):
        if base in self.register_nets:
            return self.register_nets[base]
        return self.old.cells[self.old_registers[base]][1]['Q']

    def complement(self, net):
        """A net that carries the inverse of net: the Q_N of a new register, or an inverter."""
        if net in self.complements:
            return self.complements[net]
        base = next((base for base, name in self.register_nets.items() if name == net), None)
        if base is not None:
            record = self.register_records[base]
            inverse = self.net()
            record[2] = self.arguments.register_inverted
            record[3]['Q_N'] = inverse
            self.patched.cells[record[1]] = (record[2], record[3])
        else:
            inverse = self.net()
            self.cell('sg13g2_inv_1', {'A': net, 'Y': inverse}, self.name('inverter'))
        self.complements[net] = inverse
        self.complements[inverse] = net
        return inverse

    # NEW REGISTERS
    def create_registers(self):
        """Every register that only the new netlist has, with its data pin left for later."""
        self.register_nets = {}
        for base in self.added_registers:
            self.register_nets[base] = self.net(base)
        for base in self.added_registers:
            cell = self.new_registers[base]
            connections = {'Q': self.register_nets[base]}
            record = ['register', cell, self.arguments.register, connections]
            self.records.append(record)
            self.register_records[base] = record
            self.patched.cells[cell] = (record[2], connections)
            self.added.append(cell)

    def leaf_register(self, base):
        """The register of the routed netlist that drives the data pin of a new register directly."""
        net = self.new.cells[self.new_registers[base]][1]['D']
        while True:
            cell, pin = self.new_driver[net]
            master, pins = self.new.cells[cell]
            if master in self.library.sequential:
                return register_base(cell)
            if not master.startswith('sg13g2_buf'):
                raise SystemExit('%s is not loaded from a register' % base)
            net = pins['A']

    # SUBSTITUTION
    def reaches(self, targets):
        """Per net of the patched netlist: whether it reaches the target registers' data pins, other logic, or both."""
        library = self.library
        found_loads = loads(self.patched, library)
        reach = {}

        def visit(net):
            if net in reach:
                return reach[net]
            reach[net] = set()
            found = set()
            if net in self.patched.outputs or net in self.patched.assigned:
                found.add('other')
            for cell, pin in found_loads.get(net, ()):
                master, pins = self.patched.cells[cell]
                if master in library.sequential or master not in library.pins or not library.outputs(master):
                    target = pin == 'D' and matches(register_base(cell), targets)
                    found.add('target' if target else 'other')
                    continue
                for output in library.outputs(master):
                    if pins.get(output):
                        found |= visit(pins[output])
            reach[net] = found
            return found

        sys.setrecursionlimit(100000)
        return visit, found_loads

    def substitute(self, targets, mapping):
        """Within the fan-in of the target registers, each net of mapping is read as its new net. A gate that
        also serves other logic is copied, but a shared inverter of a new register's output is replaced
        by the register's complement output."""
        visit, found_loads = self.reaches(targets)
        library = self.library
        clones = {}
        stack = list(mapping.items())
        while stack:
            net, target = stack.pop()
            for cell, pin in found_loads.get(net, ()):
                master, pins = self.patched.cells[cell]
                if master in library.sequential or not library.outputs(master):
                    if pin == 'D' and matches(register_base(cell), targets):
                        self.move(cell, pin, target)
                    continue
                if cell in clones:
                    clones[cell][1][pin] = target
                    continue
                output = pins[library.outputs(master)[0]]
                kinds = visit(output)
                if 'target' not in kinds:
                    continue
                if kinds == {'target'}:
                    self.move(cell, pin, target)
                elif master.startswith('sg13g2_inv') and (target in self.complements or target in self.register_nets.values()):
                    stack.append((output, self.complement(target)))
                else:
                    copy = self.net()
                    connections = {input_pin: input_net for input_pin, input_net in pins.items() if input_net is not None}
                    connections[pin] = target
                    connections[library.outputs(master)[0]] = copy
                    clone = self.cell(master, connections, self.name('clone'))
                    clones[cell] = (clone, connections)
                    stack.append((output, copy))
        return len(clones)

    # SIGNATURES
    def simulate(self):
        """Random simulation of both netlists, and the patched netlist's nets by value for reuse."""
        library = self.library
        simulator = Simulator(library, self.arguments.patterns, 1)

        def leaf(cell, master, pin):
            if master in library.sequential:
                return 'register:%s:%s' % (register_base(cell), pin)
            return 'macro:%s:%s' % (cell, pin)

        self.new_values = simulator.run(self.new, leaf)
        patched_values = simulator.run(self.patched, leaf)
        self.mask = simulator.mask
        self.patched_driver = drivers(self.patched, library)
        patched_loads = loads(self.patched, library)
        self.index = {}
        for net, value in patched_values.items():
            if net in self.patched_driver and value not in (0, self.mask):
                self.index.setdefault(value, []).append(net)

        def rank(net):
            cell = self.patched_driver[net][0]
            master = self.patched.cells[cell][0]
            return (master not in library.sequential, master.startswith('sg13g2_buf'), len(patched_loads.get(net, ())), net)

        for nets in self.index.values():
            nets.sort(key=rank)

    # CONES
    def old_leaf_net(self, net):
        """The patched netlist's net of a leaf of the new one, or None."""
        driver = self.new_driver.get(net)
        if driver is None:
            return net if net in self.old.inputs else None
        cell, pin = driver
        master = self.new.cells[cell][0]
        if master in self.library.sequential:
            base = register_base(cell)
            if base in self.register_nets:
                return self.register_nets[base] if pin == 'Q' else None
            if base in self.old_registers:
                return self.old.cells[self.old_registers[base]][1].get(pin)
            return None
        if master not in self.library.pins or not self.library.functions.get((master, pin)):
            if cell in self.old.cells and master == self.old.cells[cell][0]:
                return self.old.cells[cell][1].get(pin)
        return None

    def copy(self, net, reuse, root=False):
        """The patched netlist's net that carries the new netlist's net, copying its driver and fan-in where
        no such net exists."""
        if net in self.copied:
            return self.copied[net]
        leaf = self.old_leaf_net(net)
        if leaf is not None:
            self.copied[net] = leaf
            return leaf
        value = self.new_values.get(net)
        if reuse and not root and value not in (None, 0, self.mask):
            if value in self.index:
                found = self.index[value][0]
                self.copied[net] = found
                return found
            complement = value ^ self.mask
            if complement in self.index:
                result = self.net()
                self.cell('sg13g2_inv_1', {'A': self.index[complement][0], 'Y': result}, self.name('inverter'))
                self.copied[net] = result
                return result
        cell, pin = self.new_driver[net]
        master, pins = self.new.cells[cell]
        result = self.net()
        self.copied[net] = result
        connections = {}
        for input_pin, input_net in pins.items():
            if input_net is None:
                continue
            if input_pin == pin:
                connections[input_pin] = result
            elif not self.library.is_output(master, input_pin):
                connections[input_pin] = self.copy(input_net, reuse)
        self.cell(master, connections)
        return result

    def copy_cone(self, base, reuse):
        before = len(self.added)
        net = self.copy(self.new.cells[self.new_registers[base]][1]['D'], reuse, root=True)
        self.cone_sizes[base] = len(self.added) - before
        return net

    # HALVED STEP
    def insert_steps(self, samples):
        """Eight copies of the step module from the response words and the previous words to the step register."""
        outputs = {}
        for part in range(8):
            word, offset = part // 2, 16 * (part % 2)
            ports = {}
            for bit in range(16):
                ports['sample[%d]' % bit] = samples[(word, offset + bit)]
                ports['previous[%d]' % bit] = self.register_nets[self.arguments.previous % (word, offset + bit)]
                step = self.arguments.step_register % (word, offset + bit)
                ports['step[%d]' % bit] = outputs[step] = self.net('%sstep_%d[%d]' % (self.prefix, part, bit))
            local = {}
            nets = set()
            for master, pins in self.step.cells.values():
                nets.update(pins.values())
            for net in sorted(nets):
                local[net] = ports[net] if net in ports else self.net('%sstep_%d_%s' % (self.prefix, part, net.strip('_')))
            for cell in self.step.order:
                master, pins = self.step.cells[cell]
                self.cell(master, {pin: local[net] for pin, net in pins.items()},
                          '%sstep_%d_%s' % (self.prefix, part, cell.strip('_')))
        return outputs

    # SWEEP
    def sweep(self):
        """Cells of the routed netlist whose outputs no longer reach a load."""
        library = self.library
        remaining = {}
        for name, (master, pins) in self.patched.cells.items():
            for pin, net in pins.items():
                if net is not None and not library.is_output(master, pin):
                    remaining[net] = remaining.get(net, 0) + 1
        for net in list(self.patched.outputs) + [source for target, source in self.patched.assigns]:
            remaining[net] = remaining.get(net, 0) + 1
        removed = []
        stack = [net for net in self.old_driver if remaining.get(net, 0) == 0]
        while stack:
            net = stack.pop()
            driver = self.old_driver.get(net)
            if driver is None:
                continue
            cell = driver[0]
            master, pins = self.patched.cells[cell]
            if master in library.sequential or master not in library.pins or cell in removed:
                continue
            if any(remaining.get(pins[output], 0) for output in library.outputs(master) if pins.get(output)):
                continue
            removed.append(cell)
            self.records.append(['remove', cell])
            for pin, input_net in pins.items():
                if input_net is None or library.is_output(master, pin):
                    continue
                remaining[input_net] -= 1
                if remaining[input_net] == 0:
                    stack.append(input_net)
        return removed


def main():
    parser = argparse.ArgumentParser(
        description='Plans a functional ECO of a routed netlist from the new synthesis: the cells and nets '
                    'to add, the pins to move and the cells left without loads.')
    parser.add_argument('--patched', required=True, help='netlist of the new synthesis')
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--step', required=True, help='netlist of the step module alone')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--targets', action='append', default=[],
                        help='registers whose inputs move from the response register to the input stage')
    parser.add_argument('--stage', nargs=2, action='append', default=[], metavar=('OLD', 'NEW'),
                        help='within the targets, register OLD reads NEW (a register, or !REGISTER)')
    parser.add_argument('--stage-from', action='append', default=[],
                        help='new registers that the targets read in place of the register that loads them')
    parser.add_argument('--previous', required=True, help='name of the previous word register, by word and bit')
    parser.add_argument('--step-register', required=True, help='name of the step register, by word and bit')
    parser.add_argument('--shift', action='append', default=[], metavar='REGISTER',
                        help='accumulator whose addend doubles: bit k takes the cone of bit k - 1')
    parser.add_argument('--shift-width', type=int, default=37)
    parser.add_argument('--shift-read', nargs=2, action='append', default=[], metavar=('OLD', 'NEW'),
                        help='within the shifted accumulators, register OLD reads NEW (a register, or !REGISTER)')
    parser.add_argument('--delayed', action='append', default=[], metavar='REGISTER',
                        help='registers whose update moves to a later cycle')
    parser.add_argument('--delayed-read', nargs=2, action='append', default=[], metavar=('OLD', 'NEW'),
                        help='within the delayed registers, register OLD reads NEW (a register, or !REGISTER)')
    parser.add_argument('--reset-like', required=True, help='register whose reset net the other new registers take')
    parser.add_argument('--copy', action='append', default=[], help='registers whose fan-in is copied')
    parser.add_argument('--no-reuse', action='append', default=[], help='registers whose fan-in is copied whole')
    parser.add_argument('--register', default='sg13g2_sdfrbpq_1', help='master of the new flip-flops')
    parser.add_argument('--register-inverted', default='sg13g2_sdfrbp_1', help='master of those whose complement is read')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    plan = Plan(arguments)
    plan.cone_sizes = {}
    plan.create_registers()

    def expression(text):
        if text.startswith('!'):
            return plan.complement(plan.register_net(text[1:]))
        return plan.register_net(text)

    # INPUT STAGE
    mapping = {}
    for old, new in arguments.stage:
        mapping[plan.register_net(old)] = expression(new)
    samples = {}
    plan.previous_registers = set()
    for base in plan.added_registers:
        if matches(base, arguments.stage_from):
            mapping[plan.register_net(plan.leaf_register(base))] = plan.register_nets[base]
        match = re.fullmatch(re.escape(arguments.previous).replace('%d', r'(\d+)'), base)
        if match:
            word, bit = int(match.group(1)), int(match.group(2))
            sample = plan.register_net(plan.leaf_register(base))
            samples[(word, bit)] = sample
            plan.previous_registers.add(base)
            mapping[sample] = plan.register_nets[arguments.step_register % (word, bit)]
    print('input stage: %d nets, %d clones' % (len(mapping), plan.substitute(arguments.targets, mapping)))

    # DELAYED UPDATE
    # A gate that the delayed registers share with other logic is copied, so
    # that the rest still reads the old register.
    if arguments.delayed:
        mapping = {plan.register_net(old): expression(new) for old, new in arguments.delayed_read}
        print('delayed update: %d clones' % plan.substitute(arguments.delayed, mapping))

    # DOUBLED ADDEND
    # Bit k of an accumulator whose addend doubles takes the cone of bit k - 1,
    # read with every accumulator bit one place higher.
    shifted = {}
    if arguments.shift:
        mapping = {}
        data = {}
        for group in arguments.shift:
            for bit in range(arguments.shift_width):
                data[(group, bit)] = plan.patched.cells[plan.old_registers['%s[%d]' % (group, bit)]][1]['D']
            for bit in range(arguments.shift_width - 1):
                mapping[plan.register_net('%s[%d]' % (group, bit))] = plan.register_net('%s[%d]' % (group, bit + 1))
        for old, new in arguments.shift_read:
            mapping[plan.register_net(old)] = expression(new)
        targets = ['%s*' % group for group in arguments.shift]
        print('doubled addend: %d clones' % plan.substitute(targets, mapping))
        for group in arguments.shift:
            for bit in range(1, arguments.shift_width):
                plan.move(plan.old_registers['%s[%d]' % (group, bit)], 'D', data[(group, bit - 1)])
            shifted['%s[0]' % group] = plan.old_registers['%s[0]' % group]

    # CONES
    plan.simulate()
    for base in plan.added_registers:
        if matches(base, arguments.stage_from) or base in plan.previous_registers:
            plan.register_records[base][3]['D'] = plan.register_net(plan.leaf_register(base))
        elif not re.fullmatch(re.escape(arguments.step_register).replace('%d', r'\d+'), base):
            plan.register_records[base][3]['D'] = plan.copy_cone(base, not matches(base, arguments.no_reuse))
    for base in sorted(set(plan.new_registers) - set(plan.added_registers)):
        if not matches(base, arguments.copy) and base not in shifted:
            continue
        net = plan.copy_cone(base, not matches(base, arguments.no_reuse))
        plan.move(plan.old_registers[base], 'D', net)
    outputs = plan.insert_steps(samples)
    for base, net in outputs.items():
        plan.register_records[base][3]['D'] = net

    # RESETS
    # A new register starts on the reset net of the register that loads it,
    # or of a named estimator register; placement picks a net with room.
    reset_like = plan.old.cells[plan.old_registers[arguments.reset_like]][1]['RESET_B']
    step_pattern = re.escape(arguments.step_register).replace('%d', r'(\d+)')
    for base in plan.added_registers:
        loaded_from = base
        match = re.fullmatch(step_pattern, base)
        if match:
            loaded_from = arguments.previous % (int(match.group(1)), int(match.group(2)))
        source = reset_like
        if loaded_from != base or matches(base, arguments.stage_from) or base in plan.previous_registers:
            source = plan.old.cells[plan.old_registers[plan.leaf_register(loaded_from)]][1]['RESET_B']
        plan.register_records[base][3]['RESET_B'] = source
    removed = plan.sweep()

    with open(arguments.out, 'w') as channel:
        for record in plan.records:
            fields = []
            for field in record:
                if isinstance(field, dict):
                    fields.append('{%s}' % ' '.join('{%s} {%s}' % item for item in sorted(field.items())))
                else:
                    fields.append('{%s}' % field)
            channel.write(' '.join(fields) + '\n')
    kinds = {}
    for record in plan.records:
        kinds[record[0]] = kinds.get(record[0], 0) + 1
    print('registers added: %d' % len(plan.added_registers))
    print('cells added: %d' % len(plan.added))
    print('cells removed: %d' % len(removed))
    print('pins moved: %d' % len(plan.moved))
    print('records: %s' % kinds)
    groups = {}
    for base, size in plan.cone_sizes.items():
        group = re.sub(r'\[\d+\]', '', base)
        groups[group] = groups.get(group, 0) + size
    for group, size in sorted(groups.items()):
        print('copied for %s: %d' % (group, size))
    return 0


if __name__ == '__main__':
    sys.exit(main())
