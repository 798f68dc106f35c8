#!/usr/bin/env python3

import argparse
import collections
import itertools
import math
import random
import re
import sys
import threading
import zlib


# liberty

def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        text = text.replace('\\\n', ' ')
        stack = []
        for match in token.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                if match.group(1) == 'cell':
                    cells[stack[-1][1]] = {'pins': {}, 'functions': {}}
                continue
            if match.group(0) == '}':
                if stack:
                    stack.pop()
                continue
            kinds = [kind for kind, _ in stack]
            if 'cell' not in kinds or not stack or stack[-1][0] not in ('pin', 'bus'):
                continue
            cell = cells[stack[kinds.index('cell')][1]]
            pin = stack[-1][1]
            if len([kind for kind in kinds if kind in ('pin', 'bus')]) > 1:
                continue
            value = match.group(4).strip().strip('"')
            if match.group(3) == 'direction':
                cell['pins'][pin] = value
            elif match.group(3) == 'function':
                cell['functions'][pin] = value
    return cells


def truth_table(function, inputs):
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: bool(row >> index & 1) for index, name in enumerate(inputs)}
        if eval(expression, {'__builtins__': {}}, values):
            table |= 1 << row
    return table


class Library:
    def __init__(self, cells, logic_cells, buffer_masters, delay_masters):
        self.cells = cells
        self.kinds = {}
        for name, cell in cells.items():
            outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
            inputs = sorted(pin for pin, direction in cell['pins'].items() if direction == 'input')
            kind = {'kind': 'other', 'inputs': inputs, 'outputs': outputs}
            functions = cell['functions']
            if name in logic_cells and len(outputs) == 1 and outputs[0] in functions and not re.search(r'\bIQN?\b|int_', functions[outputs[0]]):
                function = functions[outputs[0]]
                if function.strip() in ('0', '1'):
                    kind.update(kind='tie', value=int(function.strip()))
                elif re.fullmatch(r'\(?\s*\w+\s*\)?', function.strip()):
                    kind.update(kind='buffer')
                else:
                    table = truth_table(function, inputs)
                    symmetries = []
                    for order in itertools.permutations(range(len(inputs))):
                        permuted = [inputs[index] for index in order]
                        if truth_table(function, permuted) == table:
                            symmetries.append(order)
                    kind.update(kind='gate', table=(len(inputs), table), symmetries=symmetries)
                    if len(inputs) == 1 and table == 1:
                        kind['inverter'] = True
            if re.fullmatch(buffer_masters, name):
                kind['tree_buffer'] = True
            if re.fullmatch(delay_masters, name):
                kind['delay'] = True
            self.kinds[name] = kind

    def kind(self, master):
        if master not in self.kinds:
            raise SystemExit(f'eco_netlist: no Liberty view of {master}')
        return self.kinds[master]


# netlists

Cell = collections.namedtuple('Cell', 'name master pins location status')


class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.clock_nets = set()

    def index(self, library):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell in self.cells.values():
            kind = library.kind(cell.master)
            for pin, net in cell.pins.items():
                if pin in kind['outputs'] or pin.split('[')[0] in kind['outputs']:
                    if net in self.driver:
                        raise SystemExit(f'eco_netlist: {self.label}: {net} has two drivers')
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


def read_verilog(path, library):
    netlist = Netlist(path)
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
    widths = {}
    identifier = r'(?:\\\S+|[A-Za-z_][\w$]*)'
    reference = re.compile(r'\s*(' + identifier + r')\s*(?:\[(\d+)\])?\s*|\s*(\d+)\'([bh])([0-9a-fA-FxXzZ]+)\s*')

    def bits(expression):
        expression = expression.strip()
        if expression.startswith('{'):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(bits(part))
            return result
        match = reference.fullmatch(expression)
        if not match:
            raise SystemExit(f'eco_netlist: cannot read "{expression}" in {path}')
        if match.group(3):
            width = int(match.group(3))
            value = int(match.group(5), 2 if match.group(4) == 'b' else 16)
            return [f"1'b{value >> index & 1}" for index in reversed(range(width))]
        name = plain(match.group(1))
        if match.group(2) is not None:
            return [f'{name}[{match.group(2)}]']
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]

    def split_top(text):
        parts, depth, start = [], 0, 0
        for position, character in enumerate(text):
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            elif character == ',' and depth == 0:
                parts.append(text[start:position])
                start = position + 1
        parts.append(text[start:])
        return [part for part in parts if part.strip()]

    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r'(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(' + identifier + r')\s*$', statement)
        if declaration:
            name = plain(declaration.group(4))
            if declaration.group(2) is not None:
                widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
            names = bits(declaration.group(4))
            if declaration.group(1) == 'input':
                netlist.inputs.update(names)
            elif declaration.group(1) == 'output':
                netlist.outputs.update(names)
            continue
        if statement.startswith('assign'):
            raise SystemExit(f'eco_netlist: {path} holds an assign statement: {statement[:80]}')
        instance = re.match(r'(\S+)\s+(' + identifier + r')\s*\((.*)\)\s*$', statement, flags=re.S)
        if not instance:
            raise SystemExit(f'eco_netlist: cannot read statement "{statement[:80]}" in {path}')
        master, name = instance.group(1), plain(instance.group(2))
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(((?:[^()])*)\)', instance.group(3)):
            pin, expression = connection.group(1), connection.group(2)
            if not expression.strip():
                continue
            nets = bits(expression)
            if len(nets) == 1 and library.kind(master)['kind'] != 'other':
                pins[pin] = nets[0]
            elif len(nets) == 1 and '[' not in pin and pin in library.cells[master]['pins']:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f'{pin}[{index}]'] = net
        netlist.cells[name] = Cell(name, master, pins, None, None)
    netlist.index(library)
    return netlist


def read_dump(path, library):
    netlist = Netlist(path)
    names = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'B':
            if fields[3] == '-':
                continue
            port = plain(fields[1])
            (netlist.inputs if fields[2] == 'INPUT' else netlist.outputs).add(fields[3])
            names.setdefault('ports', {})[fields[3]] = port
        elif fields[0] == 'N':
            netlist.clock_nets.add(fields[1])
        elif fields[0] == 'I':
            current = Cell(fields[1], fields[2], {}, (int(fields[3]), int(fields[4])), fields[5])
            netlist.cells[fields[1]] = current
        elif fields[0] == 'P':
            current.pins[fields[1]] = fields[3]
            if current.master not in library.kinds:
                outputs = [fields[1]] if fields[2] == 'OUTPUT' else []
                library.kinds[current.master] = {'kind': 'other', 'inputs': [], 'outputs': outputs}
    for cell in list(netlist.cells.values()):
        if not cell.pins:
            del netlist.cells[cell.name]
    netlist.port_names = names.get('ports', {})
    netlist.index(library)
    return netlist


# structural hashing

class Hasher:
    def __init__(self, library):
        self.library = library
        self.ids = {}
        self.keys = []

    def intern(self, key):
        if key[0] == 'gate' and self.library_inverter(key):
            inner = self.keys[key[2][0]]
            if inner[0] == 'gate' and self.library_inverter(inner):
                return inner[2][0]
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]

    def library_inverter(self, key):
        return key[1] == (1, 1)

    def signals(self, netlist, port_name=lambda net: plain(net)):
        library = self.library
        signal = {}
        active = set()
        netlist.origin = {}

        def own(key, net):
            value = self.intern(key)
            if self.keys[value] == key:
                netlist.origin.setdefault(value, net)
            return value

        def visit(net):
            if net in signal:
                return signal[net]
            if net.startswith("1'b"):
                signal[net] = self.intern(('const', int(net[3])))
                return signal[net]
            if net in active:
                value = self.intern(('loop', netlist.label, net))
                signal[net] = value
                return value
            active.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                if net in netlist.inputs:
                    value = own(('port', port_name(net)), net)
                else:
                    value = self.intern(('undriven', netlist.label, net))
            else:
                cell = netlist.cells[driver[0]]
                kind = library.kind(cell.master)
                if kind['kind'] == 'tie':
                    value = self.intern(('const', kind['value']))
                elif kind['kind'] == 'buffer':
                    source = cell.pins.get(kind['inputs'][0])
                    value = visit(source) if source else self.intern(('undriven', netlist.label, net))
                elif kind['kind'] == 'gate':
                    inputs = [visit(cell.pins[pin]) if pin in cell.pins else self.intern(('undriven', netlist.label, f'{cell.name}/{pin}'))
                              for pin in kind['inputs']]
                    canonical = min(tuple(inputs[index] for index in order) for order in kind['symmetries'])
                    value = own(('gate', kind['table'], canonical), net)
                else:
                    value = own(('leaf', plain(cell.name), driver[1]), net)
            active.discard(net)
            signal[net] = value
            return value

        nets = set(netlist.driver) | set(netlist.loads) | set(netlist.outputs)
        for net in sorted(nets):
            visit(net)
        return signal


def endpoints(netlist, library, signal, hasher):
    result = {}
    for cell in netlist.cells.values():
        kind = library.kind(cell.master)
        if kind['kind'] != 'other':
            continue
        for pin, net in cell.pins.items():
            if pin not in kind['outputs'] and pin.split('[')[0] not in kind['outputs']:
                result[(plain(cell.name), pin)] = signal[net] if not net.startswith("1'b") else hasher.intern(('const', int(net[3])))
    return result


# functional matching: random simulation, then a SAT proof

class Prover:
    def __init__(self, hasher, width=4096, budget=20000):
        self.hasher = hasher
        self.width = width
        self.mask = (1 << width) - 1
        self.budget = budget
        self.values = {}
        self.encoded = set()
        self.solver = None
        self.calls = collections.Counter()
        try:
            from pysat.solvers import Solver
        except ImportError:
            sys.exit('eco_netlist: python-sat is missing, so equal signals cannot be proved and the patch would grow')
        self.solver = Solver(name='cadical153')
        self.next_variable = len(hasher.keys) + 1

    def simulate(self, value):
        if value in self.values:
            return self.values[value]
        key = self.hasher.keys[value]
        if key[0] == 'const':
            result = self.mask if key[1] else 0
        elif key[0] == 'gate':
            inputs = [self.simulate(item) for item in key[2]]
            result = self.evaluate(key[1][1], len(inputs), inputs)
        else:
            seed = zlib.crc32(repr(key).encode())
            result = random.Random(seed).getrandbits(self.width)
        self.values[value] = result
        return result

    def evaluate(self, table, count, inputs):
        if count == 0:
            return self.mask if table & 1 else 0
        half = 1 << (count - 1)
        low = table & ((1 << half) - 1)
        high = table >> half
        if low == high:
            return self.evaluate(low, count - 1, inputs)
        top = inputs[count - 1]
        return (top & self.evaluate(high, count - 1, inputs)) | (~top & self.mask & self.evaluate(low, count - 1, inputs))

    def encode(self, value):
        pending = [value]
        while pending:
            item = pending.pop()
            if item in self.encoded:
                continue
            self.encoded.add(item)
            key = self.hasher.keys[item]
            variable = item + 1
            if key[0] == 'const':
                self.solver.add_clause([variable if key[1] else -variable])
            elif key[0] == 'gate':
                count, table = key[1]
                inputs = [index + 1 for index in key[2]]
                for row in range(1 << count):
                    clause = [-inputs[index] if row >> index & 1 else inputs[index] for index in range(count)]
                    clause.append(variable if table >> row & 1 else -variable)
                    self.solver.add_clause(clause)
                pending.extend(key[2])

    def equal(self, first, second, inverted=False):
        """True only if first equals second (or its complement) by proof."""
        if first == second and not inverted:
            return True
        target = self.simulate(second) ^ (self.mask if inverted else 0)
        if self.simulate(first) != target or self.solver is None:
            return False
        self.encode(first)
        self.encode(second)
        self.next_variable += 1
        miter = self.next_variable
        other = -(second + 1) if inverted else second + 1
        self.solver.add_clause([-miter, first + 1, other])
        self.solver.add_clause([-miter, -(first + 1), -other])
        self.solver.conf_budget(self.budget)
        outcome = self.solver.solve_limited(assumptions=[miter])
        self.calls[{False: 'proved', True: 'refuted', None: 'undecided'}[outcome]] += 1
        if outcome is False:
            self.solver.add_clause([-(first + 1), other])
            self.solver.add_clause([first + 1, -other])
            return True
        return False


# sweep and patched netlist, as the database step sees them

def outputs_of(library, cell):
    kind = library.kind(cell.master)
    return [pin for pin in cell.pins if pin in kind['outputs'] or pin.split('[')[0] in kind['outputs']]


def sweep(netlist, library, start, cut, needed, diode):
    removed = set()

    def live(net):
        if net in netlist.outputs or net in needed:
            return True
        return any(cell not in removed and (cell, pin) not in cut and netlist.cells[cell].master != diode
                   for cell, pin in netlist.loads.get(net, []))

    pending = set(start)
    while pending:
        following = set()
        for net in pending:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] in removed:
                continue
            cell = netlist.cells[driver[0]]
            if library.kind(cell.master)['kind'] not in ('gate', 'buffer', 'tie'):
                continue
            if any(net in netlist.clock_nets for net in cell.pins.values()):
                continue
            outputs = outputs_of(library, cell)
            if any(live(cell.pins[pin]) for pin in outputs):
                continue
            removed.add(cell.name)
            following.update(net for pin, net in cell.pins.items() if pin not in outputs)
        pending = following
    return removed


def patched(netlist, lines, library, diode):
    result = Netlist('patched')
    result.cells = {name: Cell(name, cell.master, dict(cell.pins), cell.location, cell.status)
                    for name, cell in netlist.cells.items()}
    result.inputs, result.outputs, result.clock_nets = netlist.inputs, netlist.outputs, netlist.clock_nets
    touched = set()
    for line in lines:
        fields = line.split(' ')
        if fields[0] == 'cell':
            result.cells[fields[1]] = Cell(fields[1], fields[2], {}, None, None)
        elif fields[0] == 'net':
            touched.add(fields[1])
        elif fields[0] == 'connect':
            pins = result.cells[fields[1]].pins
            if pins.get(fields[2]):
                touched.add(pins[fields[2]])
            pins[fields[2]] = fields[3]
            touched.add(fields[3])
        elif fields[0] == 'remove_register':
            # as the database step does it: the chain closes over the register
            cell = result.cells.pop(fields[1])
            chain, out = cell.pins.get('SCD'), cell.pins.get('Q')
            touched.update(cell.pins.values())
            if chain and out:
                for other in result.cells.values():
                    kind = library.kind(other.master)
                    for pin, net in list(other.pins.items()):
                        if net != out or pin in kind['outputs']:
                            continue
                        if pin == 'SCD' or kind.get('tree_buffer') or kind.get('delay'):
                            other.pins[pin] = chain
        else:
            raise SystemExit(f'eco_netlist: the patch check cannot model "{line}"')
    result.index(library)
    for name in sweep(result, library, touched, set(), set(), diode):
        del result.cells[name]
    result.index(library)
    return result


# patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesis netlist of the routed release')
    parser.add_argument('--new', required=True, help='synthesis netlist of the patched RTL')
    parser.add_argument('--database', required=True, help='netlist dump of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True, help='standard cells first, then macros and pads')
    parser.add_argument('--patch')
    parser.add_argument('--report', required=True)
    parser.add_argument('--flop-map', nargs=2, default=['sg13g2_dfrbpq_1', 'sg13g2_sdfrbpq_1'])
    parser.add_argument('--scan-enable-pin', default='SCE')
    parser.add_argument('--tree-buffers', default=r'sg13g2_buf_\d+')
    parser.add_argument('--delay-cells', default=r'sg13g2_dlygate\w+')
    parser.add_argument('--ties', nargs=4, default=['sg13g2_tielo', 'L_LO', 'sg13g2_tiehi', 'L_HI'])
    parser.add_argument('--prefix', default='patch_')
    parser.add_argument('--diode', default='sg13g2_antennanp')
    parser.add_argument('--descent', type=int, default=3, help='levels searched below an old gate of another function')
    parser.add_argument('--spare-radius', type=float, default=100, help='um from its place to a free cell that takes a gate')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--tries', type=int, default=8, help='proofs tried for one signal')
    parser.add_argument('--bucket-limit', type=int, default=64, help='largest set of equal signatures searched')
    parser.add_argument('--check', metavar='BASE_DUMP',
                        help='check the database, a finished ECO on the one dumped in BASE_DUMP, against the new netlist')
    arguments = parser.parse_args()
    if not arguments.check and not arguments.patch:
        parser.error('--patch is required unless --check is given')

    logic_cells = read_liberty(arguments.liberty[:1])
    cells = read_liberty(arguments.liberty)
    library = Library(cells, set(logic_cells), arguments.tree_buffers, arguments.delay_cells)
    old = read_verilog(arguments.old, library)
    new = read_verilog(arguments.new, library)
    database = read_dump(arguments.database, library)
    hasher = Hasher(library)
    old_signal = hasher.signals(old)
    new_signal = hasher.signals(new)
    database_signal = hasher.signals(database, lambda net: database.port_names.get(net, plain(net)))
    report = open(arguments.report, 'w')

    def note(text):
        print(text)
        report.write(text + '\n')

    # endpoints that changed between the releases
    old_ends = endpoints(old, library, old_signal, hasher)
    new_ends = endpoints(new, library, new_signal, hasher)
    database_ends = endpoints(database, library, database_signal, hasher)
    for port in new.outputs:
        new_ends[('port', port)] = new_signal[port]
    for port in old.outputs:
        old_ends[('port', port)] = old_signal[port]
    if arguments.check:
        check(arguments, library, hasher, old_ends, new_ends, database_ends, note)
        return
    database_names = {plain(name): name for name in database.cells}
    new_cells = sorted({cell for cell, _ in new_ends if cell != 'port' and cell not in database_names})
    new_names = {cell for cell, _ in new_ends}
    gone_cells = sorted({cell for cell, _ in old_ends if cell != 'port' and cell not in new_names})
    prover = Prover(hasher)
    if prover.solver is None:
        print('eco_netlist: python-sat is missing, so restructured logic is matched by structure alone')
    differ = sorted(end for end in new_ends if end[0] not in new_cells and old_ends.get(end) != new_ends[end])
    changed = [end for end in differ if end not in database_ends or not prover.equal(new_ends[end], database_ends[end])]
    for end in changed:
        if end[0] == 'port':
            raise SystemExit(f'eco_netlist: output port {end[1]} changed; only pad inputs can be patched')
        if end not in database_ends:
            raise SystemExit(f'eco_netlist: the database has no pin {end[0]}/{end[1]}')
    for cell in new_cells:
        if new.cells[cell].master != arguments.flop_map[0]:
            raise SystemExit(f'eco_netlist: new cell {cell} of {new.cells[cell].master} is no register')
    for cell in gone_cells:
        if old.cells[cell].master != arguments.flop_map[0]:
            raise SystemExit(f'eco_netlist: {cell} of {old.cells[cell].master} is gone and is no register')
    # scan multiplexers and the like: the database differs from both netlists alike
    layout_only = sorted(end for end in new_ends if end[0] != 'port' and end not in differ and end[0] not in new_cells
                         and database_ends.get(end) != new_ends[end])
    note(f'endpoints: {len(new_ends)} in the new netlist, {len(differ)} with another cone than in the old one, '
         f'{len(changed)} of them not proved equal in function, {len(new_cells)} new registers, {len(gone_cells)} registers gone')
    note(f'endpoints left alone whose database cone is not the synthesised one: {len(layout_only)}')
    for end in layout_only:
        report.write(f'  {end[0]}/{end[1]}\n')

    # database nets by signal, and the nets that can take a new load
    nets_of = collections.defaultdict(list)
    for net, value in database_signal.items():
        driver = database.driver.get(net)
        if driver is None:
            nets_of[value].append(net)
            continue
        cell = database.cells[driver[0]]
        kind = library.kind(cell.master)
        if kind.get('inverter') and hasher.keys[value] != ('gate', (1, 1), (database_signal[cell.pins[kind['inputs'][0]]],)):
            continue
        if kind['kind'] != 'buffer' or kind.get('tree_buffer'):
            nets_of[value].append(net)

    signatures = collections.defaultdict(list)
    for value in nets_of:
        signatures[prover.simulate(value)].append(value)
    constants = {0: hasher.intern(('const', 0)), prover.mask: hasher.intern(('const', 1))}
    inverted_reuse = []

    def reuse(value):
        signature = prover.simulate(value)
        if signature in constants and prover.equal(value, constants[signature]):
            return ('const', hasher.keys[constants[signature]][1])
        for inverted in (False, True):
            bucket = signatures.get(signature ^ (prover.mask if inverted else 0), [])
            if len(bucket) > arguments.bucket_limit:
                continue
            for candidate in bucket[:arguments.tries]:
                if prover.equal(value, candidate, inverted):
                    return ('inverted' if inverted else 'existing', candidate)
        return None

    def position(net):
        points = []
        driver = database.driver.get(net)
        if driver:
            points.append(database.cells[driver[0]].location)
        return points

    def leaf(net):
        for cell, pin in database.loads.get(net, []):
            kind = library.kind(database.cells[cell].master)
            if kind['kind'] != 'buffer' and kind['outputs']:
                return True
        return False

    # cells to add: registers, gates and their fan-in down to signals the database holds
    plan_cells = {}
    plan_order = []
    realized = {}

    def realize(value):
        if value in realized:
            return realized[value]
        key = hasher.keys[value]
        if key[0] == 'const':
            realized[value] = ('const', key[1])
            return realized[value]
        if nets_of.get(value):
            realized[value] = ('existing', value)
            return realized[value]
        if key[0] == 'leaf' and key[1] in new_cells and key[2] == 'Q':
            return add_register(key[1])
        if key[0] == 'gate':
            found = reuse(value)
            if found and found[0] != 'inverted':
                realized[value] = found
                return found
            if found:
                name = f'{arguments.prefix}{len(plan_order)}'
                inverter = library.kind(arguments.inverter)
                entry = {'name': name, 'master': arguments.inverter, 'output': inverter['outputs'][0],
                         'inputs': {inverter['inputs'][0]: ('existing', found[1])}}
                realized[value] = ('cell', name)
                plan_cells[name] = entry
                plan_order.append(name)
                inverted_reuse.append(name)
                return realized[value]
        net = new.origin.get(value)
        driver = new.driver.get(net)
        if key[0] != 'gate' or driver is None:
            raise SystemExit(f'eco_netlist: signal {key[:2]} of {net} is neither in the database nor built by a gate')
        cell = new.cells[driver[0]]
        kind = library.kind(cell.master)
        name = f'{arguments.prefix}{len(plan_order)}'
        entry = {'name': name, 'master': cell.master, 'inputs': {}, 'output': kind['outputs'][0]}
        realized[value] = ('cell', name)
        plan_cells[name] = entry
        plan_order.append(name)
        for pin in kind['inputs']:
            entry['inputs'][pin] = realize(new_signal[cell.pins[pin]])
        return realized[value]

    scan_enable = None
    for cell in database.cells.values():
        if cell.master == arguments.flop_map[1] and arguments.scan_enable_pin in cell.pins:
            scan_enable = database_signal[cell.pins[arguments.scan_enable_pin]]
            break
    if scan_enable is None:
        raise SystemExit('eco_netlist: no scan flop in the database shows the scan enable')

    def add_register(name):
        value = hasher.intern(('leaf', name, 'Q'))
        if value in realized:
            return realized[value]
        cell = new.cells[name]
        entry = {'name': name, 'master': arguments.flop_map[1], 'inputs': {}, 'output': 'Q', 'register': True}
        realized[value] = ('cell', name)
        plan_cells[name] = entry
        plan_order.append(name)
        for pin, net in sorted(cell.pins.items()):
            if pin != 'Q':
                entry['inputs'][pin] = realize(new_ends[(name, pin)])
        entry['inputs'][arguments.scan_enable_pin] = ('existing', scan_enable)
        entry['q_net'] = cell.pins.get('Q')
        return realized[value]

    for name in new_cells:
        add_register(name)
    reconnect = []
    for cell, pin in changed:
        if database_ends[(cell, pin)] != new_ends[(cell, pin)]:
            reconnect.append((database_names[cell], pin, realize(new_ends[(cell, pin)])))

    # cells the sweep would take once the changed endpoints leave them
    # a new gate goes onto the old cell in its place when both have one function, and only the differing pins are
    # rewired. Every net of a tapped signal counts as live, so a reused cell never drives a signal the patch taps.
    tapped = {source[1] for entry in plan_cells.values() for source in entry['inputs'].values() if source[0] == 'existing'}
    tapped |= {source[1] for _, _, source in reconnect if source[0] == 'existing'}
    needed = {net for value in tapped for net in nets_of[value]}
    endpoint_pins = {(cell, pin) for cell, pin, _ in reconnect}
    free = sweep(database, library, {database.cells[cell].pins[pin] for cell, pin in endpoint_pins
                                     if pin in database.cells[cell].pins}, endpoint_pins, needed, arguments.diode)
    host = {}
    hosted = {}

    def behind(net):
        while net is not None:
            driver = database.driver.get(net)
            if driver is None or driver[0] not in free:
                return None
            cell = database.cells[driver[0]]
            kind = library.kind(cell.master)
            if kind['kind'] != 'buffer':
                return cell.name if kind['kind'] == 'gate' else None
            net = cell.pins.get(kind['inputs'][0])
        return None

    def fits(name, target):
        if target is None or target in hosted or plan_cells[name].get('register'):
            return False
        ours = library.kind(plan_cells[name]['master'])
        theirs = library.kind(database.cells[target].master)
        return (theirs['kind'] == 'gate' and theirs['table'] == ours['table'] and theirs['inputs'] == ours['inputs']
                and theirs['outputs'] == ours['outputs'])

    def kept(net, source):
        if net is None:
            return False
        if source[0] == 'cell':
            return source[1] in host and behind(net) == host[source[1]]
        driver = database.driver.get(net)
        if driver is not None and driver[0] in free:
            return False
        value = database_signal.get(net)
        wanted = hasher.intern(('const', source[1])) if source[0] == 'const' else source[1]
        return value is not None and (value == wanted or prover.equal(wanted, value))

    def assign(name, target):
        entry = plan_cells[name]
        cell = database.cells[target]
        inputs = library.kind(cell.master)['inputs']
        host[name] = target
        hosted[target] = name

        def wiring(order):
            return {inputs[order[index]]: entry['inputs'][inputs[index]] for index in range(len(inputs))}

        def score(order):
            total = 0
            for pin, source in wiring(order).items():
                net = cell.pins.get(pin)
                if kept(net, source) or source[0] == 'cell' and source[1] not in host and fits(source[1], behind(net)):
                    total += 1
            return total
        entry['wiring'] = wiring(max(library.kind(cell.master)['symmetries'], key=score))
        for pin, source in sorted(entry['wiring'].items()):
            if source[0] == 'cell':
                settle(source[1], behind(cell.pins.get(pin)))

    # below an old cell of another function, the gates under it are tried
    visited = set()

    def settle(name, target, depth=0):
        if name in host or target is None:
            return
        if fits(name, target):
            assign(name, target)
            return
        if depth >= arguments.descent or (name, target) in visited:
            return
        visited.add((name, target))
        cell = database.cells[target]
        below = [behind(cell.pins.get(pin)) for pin in library.kind(cell.master)['inputs']]
        for pin, source in sorted(plan_cells[name]['inputs'].items()):
            if source[0] != 'cell' or source[1] in host:
                continue
            match = next((candidate for candidate in below if fits(source[1], candidate)), None)
            if match:
                assign(source[1], match)
                continue
            for candidate in below:
                settle(source[1], candidate, depth + 1)

    for cell, pin, source in reconnect:
        if source[0] == 'cell':
            settle(source[1], behind(database.cells[cell].pins.get(pin)))

    # places: new cells at the centre of what they connect to, trees left out
    loads = collections.defaultdict(list)
    for name, entry in plan_cells.items():
        for pin, source in entry['inputs'].items():
            if source[0] == 'cell':
                loads[source[1]].append(('cell', name))
    for cell, pin, source in reconnect:
        if source[0] == 'cell':
            loads[source[1]].append(('fixed', database.cells[cell].location))

    def tree(value):
        return len(nets_of[value]) > 1 or value == scan_enable

    anchors = [database.cells[cell].location for cell, _, _ in reconnect]
    start = (sum(x for x, _ in anchors) / max(len(anchors), 1), sum(y for _, y in anchors) / max(len(anchors), 1))
    place = {name: database.cells[host[name]].location if name in host else start for name in plan_order}

    def settle_places(movable):
        for _ in range(60):
            for name in movable:
                entry = plan_cells[name]
                points = []
                for pin, source in entry['inputs'].items():
                    if source[0] == 'cell':
                        points.append(place[source[1]])
                    elif source[0] == 'existing' and not tree(source[1]):
                        points.extend(position(nets_of[source[1]][0]))
                for kind, where in loads[name]:
                    points.append(place[where] if kind == 'cell' else where)
                if points:
                    place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    movable = [name for name in plan_order if name not in host]
    settle_places(movable)

    # the rest onto free cells of the same function nearby, as onto spare cells
    # the pins rewired so far free more cells than the first sweep showed
    cut = {(cell, pin) for cell, pin, source in reconnect if not kept(database.cells[cell].pins.get(pin), source)}
    for name, target in host.items():
        cut |= {(target, pin) for pin, source in plan_cells[name]['wiring'].items()
                if not kept(database.cells[target].pins.get(pin), source)}
    outputs = {database.cells[target].pins[plan_cells[name]['output']] for name, target in host.items()}
    pool = free | sweep(database, library, {database.cells[cell].pins[pin] for cell, pin in cut
                                           if pin in database.cells[cell].pins}, cut, needed | outputs, arguments.diode)
    spares = collections.defaultdict(list)
    for name in sorted(pool - set(hosted)):
        kind = library.kind(database.cells[name].master)
        if kind['kind'] == 'gate':
            spares[(kind['table'], tuple(kind['inputs']), tuple(kind['outputs']))].append(name)
    radius = arguments.spare_radius * 1000
    spare_hosts = 0
    for name in movable:
        entry = plan_cells[name]
        if entry.get('register'):
            continue
        kind = library.kind(entry['master'])
        where = place[name]
        choices = [target for target in spares[(kind['table'], tuple(kind['inputs']), tuple(kind['outputs']))]
                   if target not in hosted]
        target = min(choices, key=lambda target: math.hypot(database.cells[target].location[0] - where[0],
                                                             database.cells[target].location[1] - where[1]), default=None)
        if target and math.hypot(database.cells[target].location[0] - where[0],
                                 database.cells[target].location[1] - where[1]) <= radius:
            host[name] = target
            hosted[target] = name
            entry['wiring'] = dict(entry['inputs'])
            place[name] = database.cells[target].location
            spare_hosts += 1
    settle_places([name for name in plan_order if name not in host])

    # a buffer tree whose loads all want one new signal takes it at its root, and its loads stay
    wants = {}
    for name, target in host.items():
        for pin, source in plan_cells[name]['wiring'].items():
            wants[(target, pin)] = source
    for cell, pin, source in reconnect:
        wants[(cell, pin)] = source
    shared = {}

    def common(net):
        if net in shared:
            return shared[net]
        shared[net] = None
        found = 'any'
        for cell, pin in database.loads.get(net, []):
            master = database.cells[cell].master
            kind = library.kind(master)
            if (cell, pin) in wants:
                if kept(net, wants[(cell, pin)]):
                    return None
                wanted = wants[(cell, pin)]
            elif cell in free and kind['kind'] == 'buffer':
                wanted = common(database.cells[cell].pins.get(kind['outputs'][0]))
            elif cell in free or master == arguments.diode:
                continue
            else:
                return None
            if wanted is None or found not in ('any', wanted):
                return None
            if wanted != 'any':
                found = wanted
        shared[net] = found
        return found

    def free_buffer(net):
        driver = database.driver.get(net)
        if driver is None or driver[0] not in free:
            return None
        cell = database.cells[driver[0]]
        kind = library.kind(cell.master)
        return (cell.name, cell.pins.get(kind['inputs'][0])) if kind['kind'] == 'buffer' else None

    def tree_root(net):
        wanted = common(net)
        root = None
        while wanted not in (None, 'any') and free_buffer(net):
            root, net = free_buffer(net)
            if net is None or common(net) != wanted:
                break
        return root

    roots = {}
    for (cell, pin), source in wants.items():
        net = database.cells[cell].pins.get(pin)
        if net is None or kept(net, source):
            continue
        root = tree_root(net)
        if root:
            roots[root] = common(database.cells[root].pins[library.kind(database.cells[root].master)['outputs'][0]])

    def under_root(net):
        while free_buffer(net):
            buffer, net = free_buffer(net)
            if buffer in roots:
                return True
        return False

    def nearest(value, where):
        candidates = [net for net in nets_of[value] if database.driver.get(net, ('',))[0] not in free] or nets_of[value]
        leaves = [net for net in candidates if leaf(net)] or candidates

        def distance(net):
            points = position(net) + [database.cells[cell].location for cell, _ in database.loads.get(net, [])]
            return min((math.hypot(x - where[0], y - where[1]) for x, y in points), default=math.inf)
        return min(leaves, key=lambda net: (distance(net), net))

    # patch lines
    lines = []
    used_nets = set(database.driver) | set(database.loads)
    tie_count = itertools.count()
    touched = set()

    def escape(name):
        return re.sub(r'([/\[\]])', r'\\\1', name)

    def source_net(source, where, load):
        if source[0] == 'existing':
            net = nearest(source[1], where)
            touched.add(net)
            return net
        if source[0] == 'cell':
            return plan_cells[source[1]]['net']
        index = next(tie_count)
        master, pin = (arguments.ties[0], arguments.ties[1]) if source[1] == 0 else (arguments.ties[2], arguments.ties[3])
        tie = f'{arguments.prefix}tie_{index}'
        net = f'{arguments.prefix}tie_net_{index}'
        lines.append(f'cell {tie} {master} {round(where[0])} {round(where[1])}')
        lines.append(f'net {net}')
        lines.append(f'connect {tie} {pin} {net}')
        return net

    for name in plan_order:
        entry = plan_cells[name]
        if name in host:
            entry['instance'] = host[name]
            entry['net'] = database.cells[host[name]].pins[entry['output']]
            continue
        if entry.get('register'):
            entry['instance'] = escape(name)
            wanted = escape(entry['q_net']) if entry.get('q_net') else ''
            entry['net'] = wanted if wanted and wanted not in used_nets else f'{arguments.prefix}net_{escape(name)}'
        else:
            entry['instance'] = name
            entry['net'] = f'{arguments.prefix}net_{name[len(arguments.prefix):]}'
        used_nets.add(entry['net'])
        where = place[name]
        lines.append(f'cell {entry["instance"]} {entry["master"]} {round(where[0])} {round(where[1])}')
        lines.append(f'net {entry["net"]}')
        lines.append(f'connect {entry["instance"]} {entry["output"]} {entry["net"]}')
    rewired = 0
    for name in plan_order:
        entry = plan_cells[name]
        if name in host:
            cell = database.cells[host[name]]
            for pin, source in sorted(entry['wiring'].items()):
                if not kept(cell.pins.get(pin), source) and not under_root(cell.pins.get(pin)):
                    lines.append(f'connect {host[name]} {pin} {source_net(source, cell.location, name)}')
                    rewired += 1
            continue
        for pin, source in sorted(entry['inputs'].items()):
            lines.append(f'connect {entry["instance"]} {pin} {source_net(source, place[name], name)}')
    for cell in gone_cells:
        lines.append(f'remove_register {database_names[cell]}')
    for root, source in sorted(roots.items()):
        buffer = database.cells[root]
        pin = library.kind(buffer.master)['inputs'][0]
        touched.add(buffer.pins[pin])
        lines.append(f'connect {root} {pin} {source_net(source, buffer.location, root)}')
    left = 0
    for cell, pin, source in reconnect:
        old_net = database.cells[cell].pins.get(pin)
        if kept(old_net, source) or under_root(old_net):
            left += 1
            continue
        if old_net:
            touched.add(old_net)
        lines.append(f'connect {cell} {pin} {source_net(source, database.cells[cell].location, cell)}')
    with open(arguments.patch, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')

    # patched database against the new netlist
    final = patched(database, lines, library, arguments.diode)
    final_signal = hasher.signals(final, lambda net: database.port_names.get(net, plain(net)))
    final_ends = endpoints(final, library, final_signal, hasher)
    changed_set = set(changed)
    wrong = []
    for end, value in sorted(new_ends.items()):
        if end[0] == 'port':
            continue
        if end not in final_ends:
            wrong.append(end)
        elif end not in changed_set and final_ends[end] == database_ends.get(end):
            continue
        elif not prover.equal(value, final_ends[end]):
            wrong.append(end)
    if wrong:
        raise SystemExit(f'eco_netlist: the patched database differs from the new netlist at {len(wrong)} endpoints: '
                         + ' '.join(f'{cell}/{pin}' for cell, pin in wrong[:8]))

    masters = collections.Counter(plan_cells[name]['master'] for name in plan_order if name not in host)
    ties = next(tie_count)
    note(f'cells to add: {len(plan_order) - len(host) + ties}, of which {len(new_cells)} registers and {ties} tie cells')
    for master, count in sorted(masters.items()):
        note(f'  {master:24s} {count}')
    note(f'new gates on cells the sweep would take: {len(host)}, of which {spare_hosts} on cells of other cones, '
         f'with {rewired} pins rewired')
    note(f'buffer trees that take a new signal at their root: {len(roots)}')
    note(f'endpoints reconnected: {len(reconnect) - left} pins, {left} left on the cell that takes their new gate')
    note(f'existing nets that take new loads or lose a pin: {len(touched)}')
    note(f'inverters onto an existing complement: {len(inverted_reuse)}')
    note(f'patched database checked at {sum(1 for end in new_ends if end[0] != "port")} endpoints')
    note('proofs: ' + ', '.join(f'{count} {outcome}' for outcome, count in sorted(prover.calls.items())))
    report.close()


def check(arguments, library, hasher, old_ends, new_ends, database_ends, note):
    # An endpoint whose cone the patch changed must equal the new netlist's; any other must equal the new netlist's
    # or the base database's, since the base database differs from its synthesis at the scan multiplexers.
    base = read_dump(arguments.check, library)
    base_signal = hasher.signals(base, lambda net: base.port_names.get(net, plain(net)))
    base_ends = endpoints(base, library, base_signal, hasher)
    prover = Prover(hasher)
    changed = unchanged = 0
    wrong = []
    for end, value in sorted(new_ends.items()):
        if end[0] == 'port':
            continue
        if end not in database_ends:
            wrong.append(end)
        elif old_ends.get(end) != value:
            changed += 1
            if not prover.equal(value, database_ends[end]):
                wrong.append(end)
        else:
            unchanged += 1
            if not prover.equal(value, database_ends[end]) and not (
                    end in base_ends and prover.equal(base_ends[end], database_ends[end])):
                wrong.append(end)
    note(f'endpoints checked: {changed} with a changed cone equal to the new netlist, {unchanged} others equal to the '
         f'new netlist or the base database, {len(wrong)} differ')
    note('proofs: ' + ', '.join(f'{count} {outcome}' for outcome, count in sorted(prover.calls.items())))
    if wrong:
        raise SystemExit(f'eco_netlist: the database differs from the new netlist at {len(wrong)} endpoints: '
                         + ' '.join(f'{cell}/{pin}' for cell, pin in wrong[:8]))


def guarded(outcome):
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code)
    except Exception as error:
        outcome.append(f'eco_netlist: {type(error).__name__}: {error}')
        raise


if __name__ == '__main__':
    # deep cones are hashed by recursion, so the work runs on a thread with a large stack
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=guarded, args=(outcome,))
    worker.start()
    worker.join()
    if outcome and outcome[0] not in (None, 0):
        sys.exit(outcome[0])
