#!/usr/bin/env python3
# ============================================================================
# eco_changes.py : netlist changes of a functional ECO
# ============================================================================

import fnmatch
import random
import re
import sys
from collections import defaultdict

LIBERTY_PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
STATEMENT = re.compile(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)')
SEQUENTIAL = re.compile(r'^sg13g2_(s?df|dl[hl])|^RM_')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp')
CLOCK_PINS = ('CLK', 'GATE_N', 'A_CLK', 'A_BIST_CLK')
INSERTED_PORTS = ('scan_out*',)
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}


def fail(message):
    print(f'ECO CHANGES FAIL: {message}')
    sys.exit(1)


def output_pins(liberty_files):
    outputs = defaultdict(set)
    for path in liberty_files:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f'cannot read {path}: {error}')
        cell = pin = None
        for line in lines:
            if match := LIBERTY_CELL.match(line):
                cell = match.group(1)
                outputs[cell]
            elif match := LIBERTY_PIN.match(line):
                pin = match.group(1)
            elif (match := LIBERTY_DIRECTION.match(line)) and cell and pin:
                if match.group(1) == 'output':
                    outputs[cell].add(re.sub(r'\[\d+\]$', '', pin))
            elif (match := LIBERTY_FUNCTION.match(line)) and cell and pin:
                text = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                text = re.sub(r'\b1\b', 'MASK', text)
                FUNCTIONS[(cell, pin)] = text
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read {path}: {error}')
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        body = text.split(');', 1)[1].rsplit('endmodule', 1)[0]
        for statement in body.split(';'):
            statement = ' '.join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ('input', 'output'):
                self.ports(keyword, statement)
                continue
            if keyword == 'wire':
                continue
            match = STATEMENT.match(statement)
            if not match:
                fail(f'{path}: unparsed statement "{statement[:80]}"')
            master, name, connections = match.groups()
            if master not in outputs:
                fail(f'{path}: no Liberty for {master} ({name})')
            name = name.lstrip('\\')
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith('{'):
                    bits = [bit.strip().lstrip('\\').strip() for bit in net[1:-1].split(',')]
                    for index, bit in enumerate(bits):
                        if bit:
                            pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                    continue
                net = net.lstrip('\\').strip()
                if net:
                    pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if re.sub(r'\[\d+\]$', '', pin) in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_names = outputs

    def ports(self, keyword, statement):
        words = statement.split()[1:]
        width = None
        if words and words[0].startswith('['):
            high, low = map(int, words[0][1:-1].split(':'))
            width = range(min(high, low), max(high, low) + 1)
            words = words[1:]
        target = self.inputs if keyword == 'input' else self.outputs
        for word in ' '.join(words).split(','):
            word = word.strip()
            if not word:
                continue
            if width is None:
                target.add(word)
            else:
                target.update(f'{word}[{bit}]' for bit in width)

    def is_output(self, name, pin):
        return re.sub(r'\[\d+\]$', '', pin) in self.output_names[self.cells[name][0]]

    def kind(self, name):
        master = self.cells[name][0]
        if CLOCK_GATE.match(master):
            return 'gate'
        if SEQUENTIAL.match(master):
            return 'register'
        return 'logic'

    # Registers, macros, clock gates and ports reached backwards from a
    # net through logic
    def leaves(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        if net in self.inputs:
            result = frozenset([('port', net)])
        elif net not in self.driver:
            result = frozenset([('open', net)])
        else:
            name, pin = self.driver[net]
            if self.kind(name) != 'logic':
                result = frozenset([(name, pin)])
            else:
                found = set()
                for input_pin, input_net in self.cells[name][1].items():
                    if not self.is_output(name, input_pin):
                        found |= self.leaves(input_net, memo)
                result = frozenset(found)
        memo[net] = result
        return result

    # Values of a net on random patterns of its leaves. An inverted register
    # output is the complement of the true one, so either may be used.
    def value(self, net, memo):
        if net in memo:
            return memo[net]
        if net in self.inputs:
            result = pattern(('port', net))
        elif net not in self.driver:
            result = pattern(('open', net))
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            function = FUNCTIONS.get((master, pin))
            if self.kind(name) != 'logic' or function is None:
                if pin == 'Q_N':
                    result = ~pattern((name, 'Q')) & MASK
                else:
                    result = pattern((name, pin))
            else:
                values = {'MASK': MASK}
                for input_pin, input_net in pins.items():
                    if not self.is_output(name, input_pin):
                        values[input_pin] = self.value(input_net, memo)
                result = eval(function, {}, values) & MASK
        memo[net] = result
        return result

    # The clock source of a pin: a port or a clock gate, through the tree
    def clock_source(self, net):
        seen = set()
        while net not in self.inputs and net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            if self.kind(name) != 'logic':
                return (name, pin)
            inputs = [n for p, n in self.cells[name][1].items() if not self.is_output(name, p)]
            if len(inputs) != 1:
                return (name, pin)
            net = inputs[0]
        return ('port', net)


def pattern(key):
    return random.Random(repr(key)).getrandbits(PATTERNS)


def main():
    if len(sys.argv) < 5:
        fail('usage: eco_changes.py NEW.v OLD.v CHANGES.tsv LIBERTY...')
    new_path, old_path, changes_path = sys.argv[1:4]
    outputs = output_pins(sys.argv[4:])
    new = Netlist(new_path, outputs)
    old = Netlist(old_path, outputs)

    # Cells of the new netlist with a stable name: registers, macros, clock
    # gates and instantiated cells. Logic cells carry generated names.
    def stable(name):
        return not re.fullmatch(r'_\d+_', name)

    added = [name for name in new.cells if stable(name) and new.kind(name) != 'logic' and name not in old.cells]
    missing = [name for name in old.cells if stable(name) and old.kind(name) != 'logic'
               and name not in new.cells and not old.cells[name][0].startswith('sg13g2_dll')]

    # Leaves of each input pin of a kept register or macro, in both netlists
    new_memo, old_memo = {}, {}

    changed = []
    reclocked = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not stable(name) or name in added or new.kind(name) == 'logic':
            continue
        if name not in old.cells:
            continue
        old_pins = old.cells[name][1]
        for pin, net in sorted(pins.items()):
            if new.is_output(name, pin):
                continue
            if pin in CLOCK_PINS:
                source = new.clock_source(net)
                before = old.clock_source(old_pins.get(pin, ''))
                if source != before:
                    reclocked.append((name, pin, source, before))
                continue
            if pin not in old_pins:
                fail(f'{name}/{pin} is connected in {new_path} but not in {old_path}')
            if new.value(net, new_memo) != old.value(old_pins[pin], old_memo):
                changed.append((name, pin))

    for port in sorted(new.outputs):
        if any(fnmatch.fnmatch(port, pattern) for pattern in INSERTED_PORTS):
            continue
        if new.value(port, new_memo) != old.value(port, old_memo):
            changed.append(('port', port))

    # Cones to copy: every input of an added cell and every changed pin
    copies = {}
    nets = {}
    lines = []

    def net_of(net):
        if net in nets:
            return nets[net]
        if net in new.inputs:
            nets[net] = f'port:{net}'
            return nets[net]
        if net not in new.driver:
            fail(f'{net} has no driver in {new_path}')
        name, pin = new.driver[net]
        kept = new.kind(name) != 'logic' or (stable(name) and name in old.cells)
        if kept and name not in added:
            nets[net] = f'pin:{name}/{pin}'
            return nets[net]
        nets[net] = f'eco:{net}'
        if new.kind(name) == 'logic':
            copy(name)
        return nets[net]

    def copy(name):
        if name in copies:
            return
        copies[name] = f'eco_{name.strip("_")}' if not stable(name) else name
        master, pins = new.cells[name]
        lines.append(f'cell\t{copies[name]}\t{master}')
        for pin, net in pins.items():
            if new.is_output(name, pin):
                nets.setdefault(net, f'eco:{net}')
        for pin, net in pins.items():
            lines.append(f'connect\t{copies[name]}\t{pin}\t{net_of(net)}')

    for name in added:
        copy(name)
    for name, pin in changed:
        if name == 'port':
            lines.append(f'port\t{pin}\t{net_of(pin)}')
        else:
            lines.append(f'connect\t{name}\t{pin}\t{net_of(new.cells[name][1][pin])}')
    for name, pin, source, before in reclocked:
        lines.append(f'connect\t{name}\t{pin}\t{net_of(new.cells[name][1][pin])}')

    with open(changes_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    print(f'ECO CHANGES: {len(added)} added registers and gates, {len(missing)} removed, '
          f'{len(changed)} changed pins, {len(reclocked)} reclocked pins, '
          f'{len(copies)} cells to copy')
    for name in added:
        print(f'  added    {name} ({new.cells[name][0]})')
    for name in missing:
        print(f'  removed  {name} ({old.cells[name][0]})')
    for name, pin in changed:
        print(f'  changed  {name}/{pin}')
    sources = defaultdict(int)
    for name, pin, source, before in reclocked:
        sources[(source[0], before[0])] += 1
    for (source, before), count in sorted(sources.items()):
        print(f'  reclocked {count:4d} pins from {before} to {source}')
    if missing:
        fail(f'{len(missing)} registers of {old_path} are not in {new_path}')
    print('ECO CHANGES PASS')


if __name__ == '__main__':
    main()
