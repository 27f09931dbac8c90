#!/usr/bin/env python3
"""Register fan-in cones of the context engine's netlists, compared and patched."""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import threading

# Liberty

KEPT = re.compile(r'[{}]|\b(direction|function|clock|clock_gating_integrated_cell|is_macro_cell)\s*:')
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        # Tables make up most of a file, and only groups and a few
        # attributes are read
        text = '\n'.join(line for line in text.split('\n') if KEPT.search(line))
        stack = []
        cell = pin = None
        for match in GROUP.finditer(text):
            kind, name, close, attribute, value = match.groups()
            if kind:
                stack.append((kind, name.strip().strip('"')))
                if kind == 'cell':
                    cell = cells.setdefault(stack[-1][1], {'pins': {}, 'sequential': False})
                elif kind in ('pin', 'bus') and cell is not None and len(stack) == 3:
                    pin = cell['pins'].setdefault(stack[-1][1], {'direction': None, 'function': None, 'clock': False})
                elif kind in ('ff', 'latch', 'statetable') and cell is not None:
                    cell['sequential'] = True
            elif close:
                kind, _ = stack.pop()
                if kind == 'cell':
                    cell = None
                elif kind in ('pin', 'bus') and len(stack) == 2:
                    pin = None
            elif cell is not None:
                value = value.strip().strip('"')
                if attribute == 'clock_gating_integrated_cell' or attribute == 'is_macro_cell' and value == 'true':
                    cell['sequential'] = True
                elif pin is not None and len(stack) == 3:
                    if attribute == 'direction':
                        pin['direction'] = value
                    elif attribute == 'function':
                        pin['function'] = value
                    elif attribute == 'clock' and value == 'true':
                        pin['clock'] = True

    # An SRAM's outputs have no function
    for cell in cells.values():
        if any(pin['direction'] == 'output' and pin['function'] is None for pin in cell['pins'].values()):
            cell['sequential'] = True
    return cells


def tokens_of(function):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", function)


def evaluate(function, values):
    """Value of a Liberty function, with a space or juxtaposition as AND."""
    tokens = tokens_of(function)
    position = 0

    def operand():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            result = not operand()
        elif token == '(':
            result = disjunction()
            position += 1
        elif token in ('0', '1'):
            result = token == '1'
        else:
            result = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = not result
        return result

    def conjunction():
        nonlocal position
        result = operand()
        while position < len(tokens) and tokens[position] not in ('+', '|', '^', ')'):
            if tokens[position] in ('*', '&'):
                position += 1
            result = operand() and result
        return result

    def exclusive():
        nonlocal position
        result = conjunction()
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            result = conjunction() != result
        return result

    def disjunction():
        nonlocal position
        result = exclusive()
        while position < len(tokens) and tokens[position] in ('+', '|'):
            position += 1
            result = exclusive() or result
        return result

    return disjunction()


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.signatures = {}

    def cell(self, name):
        if name not in self.cells:
            raise SystemExit(f'eco_cones: cell {name} is in no Liberty file read')
        return self.cells[name]

    def is_cut(self, name):
        """Registers, clock gates and SRAMs end a cone."""
        return self.cell(name)['sequential']

    def direction(self, name, pin):
        pins = self.cell(name)['pins']
        if pin not in pins:
            raise SystemExit(f'eco_cones: {name} has no pin {pin}')
        return pins[pin]['direction']

    def signature(self, name, output):
        """Function of one output: its inputs in order, truth table and pairs of
        interchangeable inputs"""
        key = (name, output)
        if key not in self.signatures:
            pins = self.cell(name)['pins']
            inputs = sorted(pin for pin, data in pins.items() if data['direction'] == 'input')
            function = pins[output]['function']
            if function is None:
                raise SystemExit(f'eco_cones: {name}/{output} has no function')
            table = 0
            for row in range(1 << len(inputs)):
                values = {pin: bool(row >> index & 1) for index, pin in enumerate(inputs)}
                if evaluate(function, values):
                    table |= 1 << row
            used = [pin for pin in inputs if self._depends(table, inputs.index(pin), len(inputs))]
            groups = []
            for pin in used:
                for group in groups:
                    if self._symmetric(table, inputs.index(group[0]), inputs.index(pin), len(inputs)):
                        group.append(pin)
                        break
                else:
                    groups.append([pin])
            self.signatures[key] = (tuple(inputs), table, [tuple(group) for group in groups])
        return self.signatures[key]

    @staticmethod
    def _depends(table, index, width):
        for row in range(1 << width):
            if (table >> row & 1) != (table >> (row ^ 1 << index) & 1):
                return True
        return False

    @staticmethod
    def _symmetric(table, first, second, width):
        for row in range(1 << width):
            a = row >> first & 1
            b = row >> second & 1
            swapped = row & ~(1 << first | 1 << second) | b << first | a << second
            if (table >> row & 1) != (table >> swapped & 1):
                return False
        return True


def liberty_files(directory):
    files = []
    for vt in ('L', 'R', 'SL'):
        files += glob.glob(os.path.join(directory, f'asap7sc7p5t_*_{vt}VT_SS_nldm_*.lib*'))
    files += glob.glob(os.path.join(directory, 'fakeram*.lib'))
    files = [path for path in files if 'FAKE' not in path]
    if not files:
        raise SystemExit(f'eco_cones: no Liberty files in {directory}')
    return sorted(files)


# Netlists

def netlist_json(verilog, cache):
    if not os.path.exists(cache) or os.path.getmtime(cache) < os.path.getmtime(verilog):
        subprocess.run(['yosys', '-q', '-p', f'read_verilog {verilog}; write_json {cache}'], check=True)
    with open(cache) as handle:
        return json.load(handle)


class Netlist:
    """A netlist flattened to library cells, with nets as integers"""

    def __init__(self, data, library, top='reasm_ctx'):
        self.library = library
        self.modules = data['modules']
        self.parent = {}
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.next_net = 3
        top_module = self.modules[top]
        bits = {}
        for name, port in top_module['ports'].items():
            width = len(port['bits'])
            for index, bit in enumerate(port['bits']):
                net = self._net(bits, bit)
                label = name if width == 1 else f'{name}[{index}]'
                (self.inputs if port['direction'] == 'input' else self.outputs)[label] = net
        self._flatten(top_module, '', bits)
        self._index()

    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _net(self, bits, bit):
        if isinstance(bit, str):
            return {'0': 0, '1': 1}.get(bit, 2)
        if bit not in bits:
            bits[bit] = self.next_net
            self.next_net += 1
        return bits[bit]

    def _flatten(self, module, path, bits):
        for name, cell in module['cells'].items():
            full = path + name
            if cell['type'] in self.modules:
                child = self.modules[cell['type']]
                child_bits = {}
                for port, connected in cell['connections'].items():
                    for inner, outer in zip(child['ports'][port]['bits'], connected):
                        outer_net = self._net(bits, outer)
                        if isinstance(inner, str):
                            self._union(outer_net, self._net(child_bits, inner))
                        elif inner in child_bits:
                            self._union(child_bits[inner], outer_net)
                        else:
                            child_bits[inner] = outer_net
                self._flatten(child, full + '/', child_bits)
            else:
                pins = {}
                for pin, connected in cell['connections'].items():
                    for index, bit in enumerate(connected):
                        label = pin if len(connected) == 1 else f'{pin}[{index}]'
                        pins[label] = (pin, self._net(bits, bit))
                self.cells[full] = (cell['type'], pins)

    def _union(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            if first < second:
                first, second = second, first
            self.parent[first] = second

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            resolved = {}
            for label, (pin, net) in pins.items():
                net = self._find(net)
                resolved[label] = (pin, net)
                if self.library.direction(master, pin) == 'output':
                    if net in self.driver:
                        raise SystemExit(f'eco_cones: net of {name}/{label} has two drivers')
                    self.driver[net] = (name, label)
                else:
                    self.loads.setdefault(net, []).append((name, label))
            self.cells[name] = (master, resolved)
        for label, net in list(self.inputs.items()):
            net = self._find(net)
            self.inputs[label] = net
            self.driver.setdefault(net, ('', label))
        for label, net in list(self.outputs.items()):
            self.outputs[label] = self._find(net)

    def pin_net(self, cell, label):
        return self.cells[cell][1][label][1]

    def endpoints(self, clocks=False):
        """Every input of a register, clock gate or SRAM, and every output port"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.library.is_cut(master):
                continue
            for label, (pin, net) in pins.items():
                data = self.library.cell(master)['pins'][pin]
                if data['direction'] == 'input' and data['clock'] == clocks:
                    found[(name, label)] = net
        if not clocks:
            for label, net in self.outputs.items():
                found[('', label)] = net
        return found


# Canonical cones

class Cones:
    """A digest for every net: the canonical expression of library cell
    functions and pins that drives it, cut at registers, clock gates, SRAMs
    and ports. Buffers are passed through and inverter pairs cancel, because
    repair adds both, and interchangeable inputs are sorted, because repair
    swaps them."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library
        self.digests = {0: self._digest(('constant', 0)), 1: self._digest(('constant', 1)),
                        2: self._digest(('unknown',))}
        self.inverted = {}
        self.operators = {}

    @staticmethod
    def _digest(expression):
        return hashlib.blake2b(repr(expression).encode(), digest_size=16).digest()

    def operator(self, master, output):
        key = (master, output)
        if key not in self.operators:
            inputs, table, groups = self.library.signature(master, output)
            used = [pin for group in groups for pin in group]
            if not inputs:
                kind = ('constant', table & 1)
            elif len(used) == 1 and table == self._single(inputs, used[0], False):
                kind = ('buffer', used[0])
            elif len(used) == 1 and table == self._single(inputs, used[0], True):
                kind = ('inverter', used[0])
            else:
                kind = ('gate', (output, inputs, table), groups)
            self.operators[key] = kind
        return self.operators[key]

    @staticmethod
    def _single(inputs, pin, inverted):
        index = inputs.index(pin)
        table = 0
        for row in range(1 << len(inputs)):
            if bool(row >> index & 1) != inverted:
                table |= 1 << row
        return table

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.digests:
                stack.pop()
                continue
            pending = [child for child in self._children(current) if child not in self.digests]
            if pending:
                stack.extend(pending)
                continue
            self.digests[current] = self._expression(current)
            stack.pop()
        return self.digests[net]

    def _children(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == '':
            return []
        cell, label = driver
        master, pins = self.netlist.cells[cell]
        if self.library.is_cut(master):
            return []
        kind = self.operator(master, pins[label][0])
        if kind[0] == 'constant':
            return []
        if kind[0] in ('buffer', 'inverter'):
            return [pins[kind[1]][1]]
        return [pins[pin][1] for group in kind[2] for pin in group]

    def _expression(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self._digest(('undriven',))
        cell, label = driver
        if cell == '':
            return self._digest(('port', label))
        master, pins = self.netlist.cells[cell]
        if self.library.is_cut(master):
            return self._digest(('register', cell, label))
        kind = self.operator(master, pins[label][0])
        if kind[0] == 'constant':
            return self.digests[kind[1]]
        if kind[0] == 'buffer':
            return self.digests[pins[kind[1]][1]]
        if kind[0] == 'inverter':
            child = self.digests[pins[kind[1]][1]]
            if child in self.inverted:
                return self.inverted[child]
            digest = self._digest(('not', child))
            self.inverted[digest] = child
            return digest
        _, function, groups = kind
        operands = tuple(tuple(sorted(self.digests[pins[pin][1]] for pin in group)) for group in groups)
        return self._digest(('gate', function, operands))


class Simulation:
    """Values of nets under the same random words at the leaves of both
    netlists, 512 patterns at once"""

    WIDTH = 512
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, cones):
        self.netlist = netlist
        self.cones = cones
        self.values = {0: 0, 1: self.MASK, 2: 0}

    def leaf(self, key):
        return int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=self.WIDTH // 8).digest(), 'big')

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = [child for child in self._inputs(current) if child not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = self._value(current)
            stack.pop()
        return self.values[net]

    def _inputs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == '':
            return []
        cell, label = driver
        master, pins = self.netlist.cells[cell]
        if self.cones.library.is_cut(master):
            return []
        inputs, _, _ = self.cones.library.signature(master, pins[label][0])
        return [pins[pin][1] for pin in inputs]

    def _value(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0
        cell, label = driver
        if cell == '':
            return self.leaf(('port', label))
        master, pins = self.netlist.cells[cell]
        if self.cones.library.is_cut(master):
            return self.leaf(('register', cell, label))
        inputs, table, _ = self.cones.library.signature(master, pins[label][0])
        words = [self.values[pins[pin][1]] for pin in inputs]
        result = 0
        for row in range(1 << len(inputs)):
            if not table >> row & 1:
                continue
            term = self.MASK
            for index, word in enumerate(words):
                term &= word if row >> index & 1 else ~word & self.MASK
            result |= term
        return result


def cone_verilog(netlist, module, endpoints, leaves):
    """A module of the cells that drive the endpoints, down to the leaves,
    with the leaves as inputs and one output for each endpoint"""
    library = netlist.library
    cells = {}
    leaf_nets = {}
    stack = [net for _, net in endpoints]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or net in (0, 1, 2):
            continue
        cell, label = driver
        if cell == '':
            leaf_nets[net] = ('port', label)
            continue
        master, pins = netlist.cells[cell]
        if library.is_cut(master):
            leaf_nets[net] = ('register', cell, label)
            continue
        cells[cell] = (master, pins)
        for pin_label, (pin, pin_net) in pins.items():
            if library.direction(master, pin) == 'input':
                stack.append(pin_net)

    def wire(net):
        if net == 0:
            return "1'b0"
        if net == 1:
            return "1'b1"
        if net == 2:
            return "1'bx"
        if net in leaf_nets:
            return f'leaf_{leaves.setdefault(leaf_nets[net], len(leaves))}'
        return f'n{net}'

    lines = [f'module {module} (']
    ports = [f'  input leaf_{index}' for index in range(len(leaves))]
    ports += [f'  output out_{index}' for index in range(len(endpoints))]
    lines.append(',\n'.join(ports))
    lines.append(');')
    for net in sorted(seen - set(leaf_nets) - {0, 1, 2}):
        lines.append(f'  wire n{net};')
    for index, (_, net) in enumerate(endpoints):
        lines.append(f'  assign out_{index} = {wire(net)};')
    for number, (cell, (master, pins)) in enumerate(sorted(cells.items())):
        connections = ', '.join(f'.{pin}({wire(net)})' for _, (pin, net) in sorted(pins.items()))
        lines.append(f'  {master} cell_{number} ({connections});')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n', leaf_nets


def prove_equal(frozen, patched, keys, liberty, work):
    """Endpoints of both netlists proven equal by SAT in Yosys, all in one
    miter, so that a single difference keeps every one of them changed"""
    if not keys:
        return set()
    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    leaves = {}
    for netlist, points in ((frozen, frozen_points), (patched, patched_points)):
        _, found = cone_verilog(netlist, 'scan', [(key, points[key]) for key in keys], {})
        for leaf in found.values():
            leaves.setdefault(leaf, len(leaves))
    gold, _ = cone_verilog(frozen, 'gold', [(key, frozen_points[key]) for key in keys], leaves)
    gate, _ = cone_verilog(patched, 'gate', [(key, patched_points[key]) for key in keys], leaves)
    path = os.path.join(work, 'miter.v')
    with open(path, 'w') as out:
        out.write(gold)
        out.write(gate)

    # The proof takes minutes, so one already passed on the same miter stands
    passed = os.path.join(work, 'miter.' + hashlib.blake2b((gold + gate).encode(), digest_size=8).hexdigest() + '.passed')
    if os.path.exists(passed):
        return set(keys)
    script = [f'read_liberty -ignore_miss_func {file}' for file in liberty_files(liberty) if 'fakeram' not in file]
    script += [f'read_verilog {path}', 'hierarchy -check', 'flatten', 'opt_clean',
               'miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter', 'hierarchy -top miter']
    script.append('sat -verify -prove trigger 0 miter')
    with open(os.path.join(work, 'miter.log'), 'w') as out:
        status = subprocess.run(['yosys', '-p', '; '.join(script)], stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        return set()
    open(passed, 'w').close()
    return set(keys)


def compare(frozen, patched, liberty=None, work=None):
    frozen_cones, patched_cones = Cones(frozen), Cones(patched)
    result = {'changed': [], 'added': [], 'removed': [], 'clock': []}
    for clocks in (False, True):
        before = frozen.endpoints(clocks)
        after = patched.endpoints(clocks)
        for key in sorted(after):
            if key not in before:
                if not clocks:
                    result['added'].append(key)
            elif frozen_cones.of(before[key]) != patched_cones.of(after[key]):
                result['clock' if clocks else 'changed'].append(key)
        if not clocks:
            result['removed'] = sorted(key for key in before if key not in after)

    # Synthesis maps an unchanged module again when the design around it
    # changes, so a cone can differ in structure alone. A cone that gives the
    # same values under simulation and is proven equal by SAT stays as it is.
    result['equal'] = []
    if liberty is not None:
        before = frozen.endpoints()
        after = patched.endpoints()
        frozen_values = Simulation(frozen, frozen_cones)
        patched_values = Simulation(patched, patched_cones)
        alike = [key for key in result['changed'] if frozen_values.of(before[key]) == patched_values.of(after[key])]
        proven = prove_equal(frozen, patched, alike, liberty, work)
        result['alike'] = alike
        result['equal'] = sorted(proven)
        result['changed'] = [key for key in result['changed'] if key not in proven]
    return result, frozen_cones, patched_cones


def registers_of(endpoints):
    return sorted({cell for cell, _ in endpoints if cell})


# Patch

def database_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}' if re.search(r'[\s\\\[\]$"{};]', text) else text


class Plan:
    """New cells that give every changed endpoint its new cone in the
    database. A net of the patched netlist whose canonical expression already
    drives a net of the database is taken from there, so only the changed part
    of a cone is copied."""

    def __init__(self, patched, patched_cones, database, database_cones):
        self.patched = patched
        self.patched_cones = patched_cones
        self.database = database
        self.library = patched.library
        self.cells = []
        self.links = []
        self.nets = []
        self.made = {}
        self.names = set()
        self.operators = Cones(database)
        self.by_digest = {}
        for net in list(database.driver) + list(database.loads):
            if net in (0, 1, 2):
                continue
            digest = database_cones.of(net)
            rank = self._rank(net)
            if rank is None:
                continue
            best = self.by_digest.get(digest)
            if best is None or (rank, self._label(net)) < best[0]:
                self.by_digest[digest] = ((rank, self._label(net)), net)

    def _rank(self, net):
        """Prefer the net of the cell that computes a value, then a buffered
        copy of it, and a port's own net last, so that its buffer stays its
        only load"""
        driver = self.database.driver.get(net)
        if driver is None:
            return None
        cell, label = driver
        if cell == '':
            return 2
        master, pins = self.database.cells[cell]
        if self.library.is_cut(master):
            return 0
        kind = self._kind(master, pins[label][0])
        if kind == 'constant':
            return None
        return 1 if kind in ('buffer', 'inverter') else 0

    def _kind(self, master, output):
        return self.operators.operator(master, output)[0]

    def _label(self, net):
        cell, label = self.database.driver[net]
        return f'{cell}/{label}'

    def realize(self, net):
        """A reference to a database net with the value of this patched net:
        ('net', cell, pin) for an existing driver pin, ('port', name) or
        ('new', name)"""
        digest = self.patched_cones.of(net)
        if net not in (0, 1, 2) and digest in self.by_digest:
            found = self.by_digest[digest][1]
            cell, label = self.database.driver[found]
            return ('port', label) if cell == '' else ('net', cell, label)
        driver = self.patched.driver.get(net)
        if net in (0, 1):
            return self._tie(net)
        if driver is None or net == 2:
            raise SystemExit('eco_cones: a changed cone reads an undriven net')
        cell, label = driver
        if cell == '':
            raise SystemExit(f'eco_cones: port {label} has no net in the database')
        master, pins = self.patched.cells[cell]
        if self.library.is_cut(master):
            raise SystemExit(f'eco_cones: {cell} drives a changed cone but is not in the database')
        kind = self._kind(master, pins[label][0])
        if kind == 'buffer':
            pin = self.operators.operator(master, pins[label][0])[1]
            return self.realize(pins[pin][1])
        if kind == 'constant':
            return self._tie(self.operators.operator(master, pins[label][0])[1])
        if cell not in self.made:
            name = self._fresh(cell)
            self.made[cell] = name
            self.cells.append((name, master, cell))
            for pin_label, (pin, pin_net) in sorted(pins.items()):
                if self.library.direction(master, pin) == 'output':
                    continue
                self.links.append((name, pin_label, self.realize(pin_net)))
        name = self.made[cell]
        net_name = f'{name}_{label}'
        if net_name not in self.nets:
            self.nets.append(net_name)
            self.links.append((name, label, ('new', net_name)))
        return ('new', net_name)

    def _fresh(self, cell):
        path, _, local = cell.rpartition('/')
        local = re.sub(r'\W+', '_', local).strip('_')
        name = f'{path}/eco_{local}' if path else f'eco_{local}'
        while name in self.names or name in self.database.cells:
            name += '_'
        self.names.add(name)
        return name

    def _tie(self, value):
        name = f'eco_tie_{len(self.cells)}'
        master = 'TIEHIx1_ASAP7_75t_R' if value else 'TIELOx1_ASAP7_75t_R'
        self.cells.append((name, master, ''))
        net_name = f'{name}_net'
        self.nets.append(net_name)
        self.links.append((name, 'H' if value else 'L', ('new', net_name)))
        return ('new', net_name)


def reference_tcl(reference):
    if reference[0] == 'net':
        return '{net ' + tcl_word(database_name(reference[1])) + ' ' + reference[2] + '}'
    return '{' + reference[0] + ' ' + tcl_word(database_name(reference[1])) + '}'


def endpoint_text(key):
    cell, label = key
    return f'{cell}/{label}' if cell else f'port {label}'


def write_comparison(out, result):
    registers = registers_of(result['changed'])
    out.write(f"endpoints changed {len(result['changed'])}\n")
    out.write(f"registers changed {len(registers)}\n")
    out.write(f"registers added {len(registers_of(result['added']))}\n")
    out.write(f"registers removed {len(registers_of(result['removed']))}\n")
    out.write(f"clocks changed {len(result['clock'])}\n")
    out.write(f"endpoints alike in simulation {len(result.get('alike', []))}\n")
    out.write(f"endpoints proven equal {len(result['equal'])}\n")
    for kind in ('changed', 'added', 'removed', 'clock', 'equal'):
        for key in result[kind]:
            out.write(f'{kind} {endpoint_text(key)}\n')


def load(path, library, cache_dir):
    tag = hashlib.blake2b(os.path.abspath(path).encode(), digest_size=6).hexdigest()
    cache = os.path.join(cache_dir, f'{os.path.basename(path)}.{tag}.json')
    return Netlist(netlist_json(path, cache), library)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['compare', 'plan', 'check'])
    parser.add_argument('--frozen', help='frozen synthesized netlist')
    parser.add_argument('--patched', required=True, help='patched synthesized netlist')
    parser.add_argument('--database', help='netlist written from the database')
    parser.add_argument('--plan', help='Tcl plan for the database')
    parser.add_argument('--equal', help='endpoints proven equal, written by plan and read by check')
    parser.add_argument('--report', required=True)
    parser.add_argument('--work', required=True, help='folder for the netlists read as JSON')
    parser.add_argument('--liberty', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms/asap7/lib/NLDM'))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    library = Library(liberty_files(arguments.liberty))
    patched = load(arguments.patched, library, arguments.work)

    if arguments.command == 'compare':
        frozen = load(arguments.frozen, library, arguments.work)
        result, _, _ = compare(frozen, patched, arguments.liberty, arguments.work)
        with open(arguments.report, 'w') as out:
            write_comparison(out, result)
        print(f"eco_cones: {len(registers_of(result['changed']))} registers changed, "
              f"{len(result['changed'])} endpoints, {len(registers_of(result['added']))} added, "
              f"{len(registers_of(result['removed']))} removed, {len(result['clock'])} clocks, "
              f"{len(result['equal'])} endpoints equal in function alone")
        return 0

    database = load(arguments.database, library, arguments.work)
    database_cones = Cones(database)
    patched_cones = Cones(patched)
    database_points = database.endpoints()

    if arguments.command == 'check':
        # Every endpoint of the patched netlist, with its cone, in the
        # database. One proven equal may keep the frozen cone instead.
        frozen = load(arguments.frozen, library, arguments.work)
        frozen_cones = Cones(frozen)
        frozen_points = frozen.endpoints()
        equal = set()
        flow = {}
        with open(arguments.equal) as handle:
            for line in handle:
                kind, rest = line.rstrip('\n').split(' ', 1)
                if kind == 'equal':
                    equal.add(rest)
                else:
                    digest, text = rest.split(' ', 1)
                    flow[text] = digest
        missing = []
        differ = []
        kept = 0
        kept_flow = 0
        for key, net in sorted(patched.endpoints().items()):
            if key not in database_points:
                missing.append(key)
                continue
            digest = database_cones.of(database_points[key])
            if digest == patched_cones.of(net):
                continue
            if endpoint_text(key) in equal and key in frozen_points and digest == frozen_cones.of(frozen_points[key]):
                kept += 1
                continue
            if flow.get(endpoint_text(key)) == digest.hex():
                kept_flow += 1
                continue
            differ.append(key)
        with open(arguments.report, 'w') as out:
            out.write(f'endpoints {len(patched.endpoints())}\n')
            out.write(f'endpoints missing {len(missing)}\n')
            out.write(f'endpoints differing {len(differ)}\n')
            out.write(f'endpoints kept as proven equal {kept}\n')
            out.write(f'endpoints kept as the flow made them {kept_flow}\n')
            for key in missing:
                out.write(f'missing {endpoint_text(key)}\n')
            for key in differ:
                out.write(f'differs {endpoint_text(key)}\n')
        print(f'eco_cones: {len(missing)} endpoints missing and {len(differ)} differing '
              f'of {len(patched.endpoints())}')
        return 1 if missing or differ else 0

    # The database must hold the frozen netlist's cones before it is patched
    frozen = load(arguments.frozen, library, arguments.work)
    result, frozen_cones, _ = compare(frozen, patched, arguments.liberty, arguments.work)
    unmatched = [key for key, net in sorted(frozen.endpoints().items())
                 if key not in database_points or database_cones.of(database_points[key]) != frozen_cones.of(net)]

    # Endpoints that the patch leaves alone, for the check after it: those
    # proven equal, and those that the flow itself made unlike synthesis
    # (scan_out, which synthesis ties low)
    with open(arguments.equal, 'w') as out:
        for key in result['equal']:
            out.write(f'equal {endpoint_text(key)}\n')
        for key in unmatched:
            if key in database_points and key not in result['changed']:
                out.write(f'flow {database_cones.of(database_points[key]).hex()} {endpoint_text(key)}\n')

    plan = Plan(patched, patched_cones, database, database_cones)
    patched_points = patched.endpoints()
    endpoints = []
    for key in result['changed']:
        if key in unmatched:
            continue
        endpoints.append((key, plan.realize(patched_points[key])))

    with open(arguments.report, 'w') as out:
        write_comparison(out, result)
        out.write(f'database endpoints unlike the frozen netlist {len(unmatched)}\n')
        for key in unmatched:
            out.write(f'unmatched {endpoint_text(key)}\n')
        out.write(f'cells added {len(plan.cells)}\n')
        for name, master, source in plan.cells:
            out.write(f'added {name} {master} {source}\n')
    with open(arguments.plan, 'w') as out:
        out.write(f"set eco_registers_changed {len(registers_of(result['changed']))}\n")
        out.write(f"set eco_registers_added {{{' '.join(tcl_word(database_name(cell)) for cell in registers_of(result['added']))}}}\n")
        out.write(f"set eco_registers_removed {{{' '.join(tcl_word(database_name(cell)) for cell in registers_of(result['removed']))}}}\n")
        out.write(f"set eco_clocks_changed {len(result['clock'])}\n")
        out.write(f'set eco_unmatched {len(unmatched)}\n')
        out.write(f'set eco_unmatched_changed {len([key for key in result["changed"] if key in unmatched])}\n')
        out.write('set eco_cells {\n')
        for name, master, _ in plan.cells:
            out.write(f'  {{{tcl_word(database_name(name))} {master}}}\n')
        out.write('}\nset eco_nets {\n')
        for name in plan.nets:
            out.write(f'  {tcl_word(database_name(name))}\n')
        out.write('}\nset eco_links {\n')
        for name, label, reference in plan.links:
            out.write(f'  {{{tcl_word(database_name(name))} {label} {reference_tcl(reference)}}}\n')
        out.write('}\nset eco_endpoints {\n')
        for (cell, label), reference in endpoints:
            out.write(f'  {{{tcl_word(database_name(cell)) if cell else "{}"} {tcl_word(label)} {reference_tcl(reference)}}}\n')
        out.write('}\n')
    print(f"eco_cones: {len(registers_of(result['changed']))} registers changed, {len(plan.cells)} cells to add, "
          f'{len(unmatched)} database endpoints unlike the frozen netlist')
    return 0


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    threading.stack_size(512 * 1024 * 1024)
    # Cones are walked deep, so main runs on a thread with a large stack.
    # A thread drops SystemExit silently, so it is caught here.
    status = []

    def run():
        try:
            status.append(main())
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code, file=sys.stderr)
            status.append(1 if stop.code else 0)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
