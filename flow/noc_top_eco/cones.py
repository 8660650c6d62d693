#!/usr/bin/env python3
"""Functional patch of the released top from two synthesized netlists.

Every register, macro input and output port whose fan-in cone differs between
the released and the patched netlist is an endpoint to change. Its new cone is
rebuilt in the released database from the bottom up: a net whose structure the
released netlist already has, and whose driver the database still holds, is
taken from the database, and every other net gets a copy of the patched
netlist's cell. The result is a list of edits that patch.tcl applies.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# Liberty: pin directions and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 0
            index = match.end() - 1
            while True:
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            body = text[match.end():index]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = bus.group(2)
            state = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or 'clock_gating_integrated_cell' in body
            cells[name] = {'pins': pins, 'state': state, 'functions': functions}
    return cells


# Structural Verilog of Yosys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def tokens(text):
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith('\\') else token


def parse_modules(path):
    modules = {}
    stream = list(tokens(open(path).read()))
    position = 0
    while position < len(stream):
        if stream[position] != 'module':
            position += 1
            continue
        name = stream[position + 1]
        end = stream.index('endmodule', position)
        modules[name] = stream[position + 2:end]
        position = end + 1
    return modules


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        position = body.index(';') + 1
        while position < len(body):
            token = body[position]
            if token in ('input', 'output', 'inout', 'wire', 'reg'):
                position, names, width = self.declaration(body, position + 1)
                for signal in names:
                    if token != 'wire' or signal not in self.widths:
                        self.widths[signal] = width
                    if token in ('input', 'output', 'inout'):
                        self.directions[signal] = token
            elif token == 'assign':
                end = body.index(';', position)
                equal = body.index('=', position)
                self.assigns.append((body[position + 1:equal], body[equal + 1:end]))
                position = end + 1
            else:
                cell = token
                instance = body[position + 1]
                position += 3
                connections = {}
                while body[position] != ')':
                    if body[position] == ',':
                        position += 1
                        continue
                    assert body[position] == '.', (name, instance, body[position:position + 5])
                    pin = body[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        if body[position] == '(':
                            depth += 1
                        elif body[position] == ')':
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    connections[pin] = body[start:position]
                    position += 1
                position += 2
                self.instances.append((cell, instance, connections))

    def declaration(self, body, position):
        width = None
        if body[position] == '[':
            width = (int(body[position + 1]), int(body[position + 3]))
            position += 5
        names = []
        while body[position] != ';':
            if body[position] != ',':
                names.append(body[position])
            position += 1
        return position + 1, names, width

    def bits(self, expression):
        """Bits of an expression, most significant first."""
        if not expression:
            return []
        if expression[0] == '{':
            parts = []
            depth = 0
            current = []
            for token in expression[1:-1]:
                if token == '{':
                    depth += 1
                elif token == '}':
                    depth -= 1
                if token == ',' and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        head = expression[0]
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", head)
        if constant:
            size = int(constant.group(1))
            value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
            return ['1\'b%d' % ((value >> index) & 1) for index in reversed(range(size))]
        if len(expression) == 1:
            width = self.widths.get(head)
            if width is None:
                return [head]
            high, low = width
            step = -1 if high >= low else 1
            return ['%s[%d]' % (head, index) for index in range(high, low + step, step)]
        if len(expression) == 4:
            return ['%s[%s]' % (head, expression[2])]
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return ['%s[%d]' % (head, index) for index in range(high, low + step, step)]


class Netlist:
    """The top flattened to leaf cells, with nets as sets of aliased bits."""

    def __init__(self, path, top, library):
        self.library = library
        self.modules = {name: body for name, body in parse_modules(path).items()}
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self.flatten(top, '', None)
        self.index()

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, name, prefix, binding):
        module = Module(name, self.modules[name])
        scope = (lambda bit: bit if bit.startswith("1'b") else prefix + bit)
        if binding is None:
            for signal, direction in module.directions.items():
                for bit in module.bits([signal]):
                    self.ports[bit] = direction
        else:
            for signal, outer in binding.items():
                inner = module.bits([signal])
                assert len(inner) == len(outer), (name, signal)
                for first, second in zip(inner, outer):
                    self.union(scope(first), second)
        for left, right in module.assigns:
            for first, second in zip(module.bits(left), module.bits(right)):
                self.union(scope(first), scope(second))
        for cell, instance, connections in module.instances:
            path = prefix + instance
            pins = {pin: [scope(bit) for bit in module.bits(expression)] for pin, expression in connections.items()}
            if cell in self.modules:
                self.flatten(cell, path + '/', pins)
            else:
                self.cells[path] = (cell, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for path, (cell, pins) in self.cells.items():
            directions = self.cell_pins(cell)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else '%s[%d]' % (pin, len(bits) - 1 - offset)
                    net = self.find(bit)
                    self.pin_net[(path, name)] = net
                    if directions.get(pin) == 'output':
                        self.driver[net] = ('cell', path, name)
                    else:
                        self.loads[net].append((path, name))
        for bit, direction in self.ports.items():
            net = self.find(bit)
            if direction == 'input':
                self.driver[net] = ('port', bit)

    def cell_pins(self, cell):
        if cell not in self.library:
            raise SystemExit('cones: no Liberty for cell %s' % cell)
        return self.library[cell]['pins']

    def is_state(self, path):
        cell = self.cells[path][0]
        return self.library[cell]['state'] or cell not in self.library or not cell.startswith('sg13g2_')

    def is_tie(self, path):
        return self.cells[path][0] in ('sg13g2_tiehi', 'sg13g2_tielo')


def register_key(netlist, path):
    """A register's name without the suffix that Yosys gives its cell type.
    A register that Yosys left unnamed is known by its output's name."""
    if re.fullmatch(r'(.*/)?_\d+_', path):
        output = [bits[0] for pin, bits in netlist.cells[path][1].items() if netlist.cell_pins(netlist.cells[path][0]).get(pin) == 'output']
        return 'output:' + ','.join(sorted(output))
    return re.sub(r'\$_[A-Z0-9_]+_$', '', path)


class Simulation:
    """Values of every net under the same random words at the leaves.

    Leaves are ports, ties and the outputs of registers and macros, each known
    by its name, so that both netlists see the same words. Some words are
    biased towards ones or zeros, so that wide gates also toggle."""

    BIASES = [0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.03, 0.97]

    def __init__(self, netlist, aliases=None):
        self.netlist = netlist
        self.aliases = aliases or {}
        self.width = 64 * len(self.BIASES)
        self.mask = (1 << self.width) - 1
        self.memo = {}
        self.functions = {}

    def leaf(self, key):
        generator = random.Random(repr(key))
        word = 0
        for index, bias in enumerate(self.BIASES):
            for bit in range(64):
                if generator.random() < bias:
                    word |= 1 << (64 * index + bit)
        return word

    def compiled(self, cell, pin):
        if (cell, pin) not in self.functions:
            text = self.netlist.library[cell]['functions'].get(pin)
            if text is None:
                raise SystemExit('cones: cell %s has no function on %s' % (cell, pin))
            expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'values["\1"]', text)
            expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            self.functions[(cell, pin)] = eval('lambda values: ' + expression)
        return self.functions[(cell, pin)]

    def key(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver[0] == 'port':
            return ('port', driver[1])
        key = ('state', register_key(netlist, driver[1]), driver[2])
        return self.aliases.get(key, key)

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net.startswith("1'b"):
            value = self.mask if net.endswith('1') else 0
        elif net not in netlist.driver:
            raise SystemExit('cones: net %s has no driver' % net)
        else:
            driver = netlist.driver[net]
            if driver[0] == 'cell' and netlist.is_tie(driver[1]):
                value = self.mask if netlist.cells[driver[1]][0] == 'sg13g2_tiehi' else 0
            elif driver[0] == 'port' or netlist.is_state(driver[1]):
                value = self.leaf(self.key(net))
            else:
                cell, pins = netlist.cells[driver[1]]
                directions = netlist.cell_pins(cell)
                values = {pin: self.of(netlist.find(bits[0])) for pin, bits in pins.items()
                          if directions.get(pin) == 'input'}
                value = self.compiled(cell, driver[2])(values) & self.mask
        self.memo[net] = value
        return value


class Proof:
    """Whether a net of the patched netlist equals one of the released netlist.

    Equal structure down to the same leaves proves it. Otherwise, where both
    cones together read at most LIMIT leaves, every assignment of the leaves
    is simulated. Random words alone would take a comparator that differs
    only on a few values for an equal one."""

    LIMIT = 16

    def __init__(self, new_simulation, old_simulation):
        self.simulations = {'new': new_simulation, 'old': old_simulation}
        self.table = {}
        self.structure = {'new': {}, 'old': {}}
        self.supports = {'new': {}, 'old': {}}
        self.proved = set()

    def leaf_key(self, side, net):
        simulation = self.simulations[side]
        netlist = simulation.netlist
        if net.startswith("1'b"):
            return ('tie', net[-1])
        driver = netlist.driver[net]
        if driver[0] == 'cell' and netlist.is_tie(driver[1]):
            return ('tie', '1' if netlist.cells[driver[1]][0] == 'sg13g2_tiehi' else '0')
        if driver[0] == 'port' or netlist.is_state(driver[1]):
            return simulation.key(net)
        return None

    def inputs(self, side, net):
        netlist = self.simulations[side].netlist
        cell, pins = netlist.cells[netlist.driver[net][1]]
        directions = netlist.cell_pins(cell)
        return [(pin, netlist.find(bits[0])) for pin, bits in sorted(pins.items()) if directions.get(pin) == 'input']

    def shape(self, side, net):
        memo = self.structure[side]
        if net not in memo:
            leaf = self.leaf_key(side, net)
            if leaf is not None:
                key = ('leaf', leaf)
            else:
                netlist = self.simulations[side].netlist
                driver = netlist.driver[net]
                cell = netlist.cells[driver[1]][0]
                key = ('gate', cell.rsplit('_', 1)[0], driver[2],
                       tuple((pin, self.shape(side, other)) for pin, other in self.inputs(side, net)))
            memo[net] = self.table.setdefault(key, len(self.table))
        return memo[net]

    def support(self, side, net):
        memo = self.supports[side]
        if net not in memo:
            leaf = self.leaf_key(side, net)
            if leaf is not None:
                memo[net] = frozenset() if leaf[0] == 'tie' else frozenset([leaf])
            else:
                found = frozenset()
                for _, other in self.inputs(side, net):
                    part = self.support(side, other)
                    if part is None:
                        found = None
                        break
                    found = found | part
                    if len(found) > self.LIMIT:
                        found = None
                        break
                memo[net] = found
        return memo[net]

    def evaluate(self, side, net, values, memo):
        if net not in memo:
            leaf = self.leaf_key(side, net)
            if leaf is not None:
                memo[net] = values['mask'] * int(leaf[1]) if leaf[0] == 'tie' else values[leaf]
            else:
                simulation = self.simulations[side]
                netlist = simulation.netlist
                driver = netlist.driver[net]
                inputs = {pin: self.evaluate(side, other, values, memo) for pin, other in self.inputs(side, net)}
                memo[net] = simulation.compiled(netlist.cells[driver[1]][0], driver[2])(inputs) & values['mask']
        return memo[net]

    def expression(self, side, net, names, lines, leaves):
        """Verilog for a net's cone, one assignment per gate, into lines."""
        key = (side, net)
        if key in names:
            return names[key]
        leaf = self.leaf_key(side, net)
        if leaf is not None:
            if leaf[0] == 'tie':
                names[key] = "1'b%s" % leaf[1]
            else:
                names[key] = leaves.setdefault(leaf, 'leaf_%d' % len(leaves))
            return names[key]
        simulation = self.simulations[side]
        netlist = simulation.netlist
        driver = netlist.driver[net]
        cell = netlist.cells[driver[1]][0]
        text = netlist.library[cell]['functions'][driver[2]]
        inputs = {pin: self.expression(side, other, names, lines, leaves) for pin, other in self.inputs(side, net)}
        body = re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: inputs[match.group(1)], text)
        body = body.replace('!', '~').replace('*', '&').replace('+', '|')
        name = '%s_%d' % (side, len(names))
        names[key] = name
        lines.append('  wire %s = %s;' % (name, body))
        return name

    def prove_all(self, pairs, folder):
        import os
        import subprocess
        os.makedirs(folder, exist_ok=True)
        order = sorted(pairs)
        commands = []
        with open(os.path.join(folder, 'pairs.v'), 'w') as out:
            for index, new_net in enumerate(order):
                leaves = {}
                parts = {}
                for side, net in (('old', pairs[new_net]), ('new', new_net)):
                    names = {}
                    lines = []
                    parts[side] = (lines, self.expression(side, net, names, lines, leaves))
                ports = sorted(leaves.values())
                for side, module in (('old', 'released'), ('new', 'patched')):
                    lines, result = parts[side]
                    out.write('module %s_%d (%s);\n' % (module, index, ', '.join(ports + ['pair'])))
                    for leaf in ports:
                        out.write('  input %s;\n' % leaf)
                    out.write('  output pair;\n')
                    out.write('\n'.join(lines) + '\n  assign pair = %s;\nendmodule\n' % result)
                commands += ['log PAIR %d' % index,
                             'miter -equiv -flatten released_%d patched_%d miter_%d' % (index, index, index),
                             'sat -prove trigger 0 miter_%d' % index]
        # One miter and one SAT proof for each pair
        with open(os.path.join(folder, 'pairs.ys'), 'w') as out:
            out.write('\n'.join(['read_verilog pairs.v', 'proc'] + commands) + '\n')
        result = subprocess.run(['yosys', '-q', '-l', 'pairs.log', '-s', 'pairs.ys'], cwd=folder,
                                capture_output=True, text=True)
        log = open(os.path.join(folder, 'pairs.log')).read()
        proven = set()
        sections = log.split('PAIR ')[1:]
        for part in sections:
            number = int(part.split()[0])
            if 'no model found: SUCCESS!' in part and 'FAIL!' not in part:
                proven.add(number)
        if len(sections) != len(order) or result.returncode != 0:
            raise SystemExit('cones: the Yosys proof of equal nets did not finish (%s)' % folder)
        for index, new_net in enumerate(order):
            if index in proven:
                self.proved.add((new_net, pairs[new_net]))
        self.report = (len(order), len(proven))

    def equal(self, new_net, old_net):
        if (new_net, old_net) in self.proved:
            return True
        if self.shape('new', new_net) == self.shape('old', old_net):
            return True
        new_support = self.support('new', new_net)
        old_support = self.support('old', old_net)
        if new_support is None or old_support is None:
            return False
        leaves = sorted(new_support | old_support, key=repr)
        if len(leaves) > self.LIMIT:
            return False
        size = 1 << len(leaves)
        values = {'mask': (1 << size) - 1}
        for index, leaf in enumerate(leaves):
            word = 0
            for row in range(size):
                if (row >> index) & 1:
                    word |= 1 << row
            values[leaf] = word
        return self.evaluate('new', new_net, values, {}) == self.evaluate('old', old_net, values, {})


def database_name(path):
    return path.replace('[', '\\[').replace(']', '\\]')


def input_names(netlist, path):
    cell, pins = netlist.cells[path]
    directions = netlist.cell_pins(cell)
    names = []
    for pin in sorted(pins):
        if directions.get(pin) == 'output':
            continue
        for offset in range(len(pins[pin])):
            names.append(pin if len(pins[pin]) == 1 else '%s[%d]' % (pin, len(pins[pin]) - 1 - offset))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist that the database was built from')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--top', default='noc_top')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--cells', required=True, help='instance and master of every cell in the database')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--scratch', required=True, help='folder for the Yosys proof of equal nets')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, arguments.top, library)
    new = Netlist(arguments.new, arguments.top, library)
    database = {}
    for line in open(arguments.cells):
        name, master = line.split()
        database[name] = master

    # Registers by name
    old_registers = {register_key(old, path): path for path in old.cells if old.is_state(path)}
    new_registers = {register_key(new, path): path for path in new.cells if new.is_state(path)}

    # Registers that synthesis merged or named differently in the two
    # netlists are found by partition refinement: registers start in one
    # class per cell type, every class shares one word, and a class splits
    # until its registers see equal words at every input. An unpaired
    # register then stands for a named one of its class.
    families = {}
    for side, registers, netlist in (('old', old_registers, old), ('new', new_registers, new)):
        for key, path in registers.items():
            families[(side, key)] = netlist.cells[path][0].rsplit('_', 1)[0]
    classes = {member: family for member, family in families.items()}
    rounds = 0
    while True:
        rounds += 1
        aliases = {}
        for (side, key), number in classes.items():
            for pin in ('Q', 'Q_N', 'GCLK'):
                aliases.setdefault(side, {})[('state', key, pin)] = ('class', number, pin)
        old_simulation = Simulation(old, aliases.get('old'))
        new_simulation = Simulation(new, aliases.get('new'))
        signatures = {}
        for (side, key) in classes:
            netlist, simulation = (old, old_simulation) if side == 'old' else (new, new_simulation)
            path = (old_registers if side == 'old' else new_registers)[key]
            words = tuple(simulation.of(netlist.pin_net[(path, name)]) for name in input_names(netlist, path))
            signatures[(side, key)] = (classes[(side, key)], hash(words))
        numbers = {}
        refined = {member: numbers.setdefault(signature, len(numbers)) for member, signature in signatures.items()}
        if len(numbers) == len(set(classes.values())):
            break
        classes = refined
    members = defaultdict(list)
    for member, number in classes.items():
        members[number].append(member)
    named = set(old_registers) & set(new_registers)
    leaves = {'old': {}, 'new': {}}
    paired = 0
    for (side, key), number in classes.items():
        if key in named:
            leaf = ('name', key)
        else:
            mates = sorted(other for _, other in members[number] if other in named)
            leaf = ('name', mates[0]) if mates else ('class', number)
            if side == 'old' and any(other_side == 'new' for other_side, _ in members[number]):
                paired += 1
        for pin in ('Q', 'Q_N', 'GCLK'):
            leaves[side][('state', key, pin)] = leaf + (pin,)
    old_simulation = Simulation(old, leaves['old'])
    new_simulation = Simulation(new, leaves['new'])
    represented = {side: {key for (other_side, key), number in classes.items() if other_side == side}
                   for side in ('old', 'new')}
    matched = {}
    for key, path in new_registers.items():
        if key in named:
            matched[key] = old_registers[key]
            continue
        mates = sorted(other for side, other in members[classes[('new', key)]] if side == 'old')
        if mates:
            matched[key] = old_registers[mates[0]]
    added = sorted(new_registers[key] for key in new_registers if key not in matched)
    removed = sorted(key for key in old_registers if key not in named and
                     not any(side == 'new' for side, _ in members[classes[('old', key)]]))

    # Nets of the released netlist that the database still drives, by value
    reusable = defaultdict(list)
    for net, driver in old.driver.items():
        word = old_simulation.of(net)
        if word in (0, old_simulation.mask):
            continue
        if driver[0] == 'port':
            reusable[word].append((net, ('port', driver[1])))
            continue
        path = driver[1]
        master = database.get(database_name(path))
        if master is None:
            continue
        if not old.is_state(path) and master.rsplit('_', 1)[0] != old.cells[path][0].rsplit('_', 1)[0]:
            continue
        reusable[word].append((net, ('pin', database_name(path), driver[2])))
    proof = Proof(new_simulation, old_simulation)

    # Endpoints whose inputs now compute something else
    changed = []
    for key in sorted(matched):
        path = new_registers[key]
        released = matched[key]
        for name in input_names(new, path):
            new_net = new.pin_net[(path, name)]
            old_net = old.pin_net.get((released, name))
            if old_net is None or new_simulation.of(new_net) != old_simulation.of(old_net):
                changed.append((path, released, name, new_net))
    output_changes = [bit for bit, direction in sorted(new.ports.items()) if direction == 'output'
                      and new_simulation.of(new.find(bit)) != old_simulation.of(old.find(bit))]

    # Nets of equal random words whose cones are too wide to simulate in full
    # are proved with Yosys, one miter and one SAT proof for each pair.
    candidates = {}
    seen = set()
    stack = [net for _, _, _, net in changed]
    stack += [new.pin_net[(path, name)] for path in added for name in input_names(new, path) if name != 'CLK']
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = proof.leaf_key('new', net)
        if leaf is not None:
            continue
        matches = reusable.get(new_simulation.of(net), [])[:1]
        if matches and proof.equal(net, matches[0][0]):
            continue
        if matches:
            candidates[net] = matches[0][0]
        stack.extend(other for _, other in proof.inputs('new', net))
    if candidates:
        proof.prove_all(candidates, arguments.scratch)

    # New cones from the bottom up
    created = {}
    new_cells = []
    reused = set()
    refused = set()

    def reference(net):
        word = new_simulation.of(net)
        leaf = proof.leaf_key('new', net)
        if leaf is not None and leaf[0] == 'tie':
            return '{tie %s}' % leaf[1]
        for old_net, source in reusable.get(word, [])[:4]:
            if proof.equal(net, old_net):
                reused.add(source)
                return '{%s}' % ' '.join('{%s}' % part for part in source)
            refused.add(net)
        if net in created:
            return created[net]
        driver = new.driver.get(net)
        if driver[0] == 'port':
            raise SystemExit('cones: port %s is missing from the database' % driver[1])
        path = driver[1]
        if new.is_state(path):
            created[net] = '{pin {%s} %s}' % (database_name(path), driver[2])
            return created[net]
        cell, pins = new.cells[path]
        directions = new.cell_pins(cell)
        number = len(new_cells)
        output = 'eco_net_%d' % number
        created[net] = '{new %s}' % output
        new_cells.append(None)
        connections = []
        for pin in sorted(pins):
            if directions.get(pin) == 'output':
                connections.append('%s {new %s}' % (pin, output))
            else:
                connections.append('%s %s' % (pin, reference(new.find(pins[pin][0]))))
        new_cells[number] = 'eco_cell eco_%d %s {%s}' % (number, cell, ' '.join(connections))
        return created[net]

    register_lines = []
    for path in added:
        cell, pins = new.cells[path]
        prefix = path.rsplit('.', 1)[0] + '.'
        siblings_old = sorted(other for other in old_registers.values()
                              if other.startswith(prefix) and database_name(other) in database)
        siblings = [database_name(other) for other in siblings_old]
        if not siblings:
            raise SystemExit('cones: new register %s has no released register beside it' % path)
        # The reset comes from the nearest branch of the reset tree, the
        # sibling's own pin, where that carries the same reset.
        connections = []
        for name in input_names(new, path):
            if name == 'CLK':
                continue
            net = new.pin_net[(path, name)]
            if name == 'RESET_B':
                mates = [other for other in siblings_old if (other, name) in old.pin_net
                         and proof.equal(net, old.pin_net[(other, name)])]
                if mates:
                    connections.append('%s {pin {%s} %s}' % (name, database_name(mates[0]), name))
                    continue
            connections.append('%s %s' % (name, reference(net)))
        register_lines.append('eco_register {%s} %s {%s} {%s}' % (database_name(path), cell,
                                                                  ' '.join('{%s}' % name for name in siblings),
                                                                  ' '.join(connections)))
    endpoint_lines = []
    for path, released, name, net in changed:
        endpoint_lines.append('eco_endpoint {%s} %s %s' % (database_name(released), name, reference(net)))
    for bit in output_changes:
        endpoint_lines.append('eco_output {%s} %s' % (bit, reference(new.find(bit))))

    with open(arguments.edits, 'w') as edits:
        edits.write('# Generated by flow/noc_top_eco/cones.py\n')
        for line in new_cells + register_lines + endpoint_lines:
            edits.write(line + '\n')

    kinds = defaultdict(int)
    for line in new_cells:
        kinds[line.split()[2]] += 1
    with open(arguments.report, 'w') as report:
        report.write('released netlist: %d cells; patched netlist: %d cells\n' % (len(old.cells), len(new.cells)))
        report.write('released registers without a namesake, paired by the function of their inputs: %d (%d rounds of refinement)\n' % (paired, rounds))
        report.write('endpoints changed: %d pins of %d registers and macros, %d output ports\n'
                     % (len(changed), len({path for path, _, _, _ in changed}), len(output_changes)))
        report.write('registers added: %d\n' % len(added))
        for path in added:
            report.write('  %s\n' % path)
        report.write('registers removed: %d\n' % len(removed))
        for key in removed:
            report.write('  %s\n' % key)
        report.write('cells copied from the patched netlist: %d\n' % len(new_cells))
        for kind in sorted(kinds):
            report.write('  %-24s %d\n' % (kind, kinds[kind]))
        report.write('nets taken from the database: %d\n' % len(reused))
        if getattr(proof, 'report', None):
            report.write('nets of equal random words proved equal by Yosys: %d of %d\n' % (proof.report[1], proof.report[0]))
        report.write('nets of equal random words not taken, for want of a proof: %d\n' % len(refused))
        report.write('changed endpoints:\n')
        for path, released, name, net in changed:
            report.write('  %s/%s\n' % (released, name))
    print(open(arguments.report).read().split('changed endpoints:')[0], end='')
    if removed:
        raise SystemExit('cones: the patch removes registers, which this flow does not handle')


if __name__ == '__main__':
    main()
