#!/usr/bin/env python3
"""Functional ECO: changed registers and their new cones (cones), and what the ECO changed in the layout (changes)."""
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fake)')
SYMMETRIC = {'AND2', 'AND3', 'AND4', 'AND5', 'OR2', 'OR3', 'OR4', 'OR5', 'NAND2', 'NAND3',
             'NAND4', 'NOR2', 'NOR3', 'NOR4', 'XOR2', 'XNOR2', 'MAJ'}
FLOP_DATA_PINS = {'D'}
GATE_DATA_PINS = {'ENA', 'SE'}


def function_of(master):
    """Cell family without drive strength and threshold flavour (NAND2xp33_ASAP7_75t_SL: NAND2)."""
    base = re.sub(r'_ASAP7_75t_\w+$', '', master)
    return re.sub(r'x\d+(p\d+)?f?$', '', base)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


# library pins


def read_lef_pins(files):
    """Pin directions and bus widths of every macro in the LEF files."""
    directions = {}
    for path in files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    directions[master] = {}
                elif words[0] == 'PIN' and master:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == master:
                    master = None
    widths = {}
    for master, pins in directions.items():
        buses = defaultdict(int)
        for pin in pins:
            match = re.match(r'^(\w+)\[(\d+)\]$', pin)
            if match:
                buses[match.group(1)] = max(buses[match.group(1)], int(match.group(2)) + 1)
        widths[master] = dict(buses)
    return directions, widths


# netlist


class Netlist:
    def __init__(self, path, directions, widths):
        self.cells = {}          # instance: master
        self.pins = {}           # instance: {pin: net}
        self.driver = {}         # net: (instance, pin) or ('<port>', name)
        self.inputs = []
        self.outputs = []
        self.read(path, directions, widths)

    def read(self, path, directions, widths):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        header_end = text.index(';')
        body = text[header_end + 1:]
        for direction, msb, lsb, names in re.findall(
                r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', body, re.M):
            for name in names.split(','):
                name = unescape(name)
                if msb:
                    bits = [f'{name}[{i}]' for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
        for bit in self.inputs:
            self.driver[bit] = ('<port>', bit)
        instance_pattern = re.compile(r'^\s+(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.M | re.S)
        pin_pattern = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
        for master, name, connections in instance_pattern.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            name = unescape(name)
            if master not in directions:
                sys.exit(f'eco_cones: no LEF pins for {master} ({name})')
            pins = {}
            for pin, expression in pin_pattern.findall(connections):
                if expression.startswith('{'):
                    items = [unescape(item) for item in expression[1:-1].split(',')]
                    width = widths[master].get(pin)
                    if width != len(items):
                        sys.exit(f'eco_cones: {name}.{pin} has {len(items)} bits, LEF {width}')
                    for index, net in enumerate(items):
                        pins[f'{pin}[{width - 1 - index}]'] = net
                elif expression:
                    pins[pin] = unescape(expression)
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if directions[master].get(pin) == 'OUTPUT':
                    if net in self.driver:
                        sys.exit(f'eco_cones: net {net} has two drivers')
                    self.driver[net] = (name, pin)


class Hasher:
    """Structural hash of each net: its driving function over the hashes of its inputs."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.hashes = {}

    def input_nets(self, instance):
        master = self.netlist.cells[instance]
        pins = self.netlist.pins[instance]
        return [(pin, pins[pin]) for pin in sorted(pins)
                if self.directions[master].get(pin) == 'INPUT']

    def key(self, net):
        """Hash of a net whose inputs are already hashed, or the nets still to hash."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ('undriven', net), []
        instance, pin = driver
        if instance == '<port>':
            return ('port', pin), []
        master = self.netlist.cells[instance]
        function = function_of(master)
        if SEQUENTIAL.match(master):
            return ('state', instance, pin), []
        if function in ('TIEHI', 'TIELO'):
            return ('constant', function), []
        inputs = self.input_nets(instance)
        missing = [source for _, source in inputs if source not in self.hashes]
        if missing:
            return None, missing
        if function == 'BUF':
            return self.hashes[inputs[0][1]], []
        values = [self.hashes[source] for _, source in inputs]
        if function in SYMMETRIC:
            values = sorted(values)
        else:
            values = [f'{input_pin}={value}' for (input_pin, _), value in zip(inputs, values)]
        digest = hashlib.sha1(repr((function, pin, values)).encode()).hexdigest()[:20]
        return digest, []

    def hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        # a loop would grow the stack without end
        limit = 2 * len(self.netlist.driver) + 16
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            value, missing = self.key(current)
            if value is not None:
                self.hashes[current] = value if isinstance(value, str) else repr(value)
                stack.pop()
                continue
            stack.extend(dict.fromkeys(missing))
            if len(stack) > limit:
                sys.exit(f'eco_cones: combinational loop through {current}')
        return self.hashes[net]

    def cone_size(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == '<port>' or driver[0] in seen:
                continue
            master = self.netlist.cells[driver[0]]
            if SEQUENTIAL.match(master) or function_of(master) in ('TIEHI', 'TIELO'):
                continue
            seen.add(driver[0])
            stack.extend(source for _, source in self.input_nets(driver[0]))
        return len(seen)



# cell functions and the equivalence of cones


def read_liberty_functions(files):
    """Output pin functions of every cell in the Liberty files, as expression trees."""
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ('+', '|'):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def exclusive():
        terms = [unary()]
        while peek() == '^':
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def unary():
        token = take()
        if token == '!':
            value = ('not', unary())
        elif token == '(':
            value = disjunction()
            take()
        elif token in ('0', '1'):
            value = ('const', int(token))
        else:
            value = ('var', token)
        while peek() == "'":
            take()
            value = ('not', value)
        return value

    return disjunction()


def smt_expression(tree, names):
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt_expression(tree[1], names)})'
    parts = [smt_expression(part, names) for part in tree[1]]
    if kind == 'xor':
        result = parts[0]
        for part in parts[1:]:
            result = f'(xor {result} {part})'
        return result
    return f'({kind} {" ".join(parts)})'


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values, mask) & mask
    parts = [evaluate(part, values, mask) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == 'and':
            result &= part
        elif kind == 'or':
            result |= part
        else:
            result ^= part
    return result


class Simulator:
    """Bit-parallel simulation of cones on shared random leaf values: equal signatures
    are a necessary condition for equal functions, different ones a proof of change."""

    def __init__(self, netlist, hasher, functions, leaf_values):
        self.netlist = netlist
        self.hasher = hasher
        self.functions = functions
        self.leaf_values = leaf_values
        self.values = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random_pattern(self.leaf_values)
        return self.leaf_values[key]

    def value(self, net):
        mask = self.leaf_values['<mask>']
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == '<port>':
                self.values[current] = self.leaf(('port', pin))
                stack.pop()
                continue
            master = self.netlist.cells[instance]
            if SEQUENTIAL.match(master):
                self.values[current] = self.leaf(('state', instance, pin))
                stack.pop()
                continue
            sources = self.hasher.input_nets(instance)
            missing = [source for _, source in sources if source not in self.values]
            if missing:
                stack.extend(dict.fromkeys(missing))
                continue
            tree = self.functions[master][pin]
            inputs = {input_pin: self.values[source] for input_pin, source in sources}
            self.values[current] = evaluate(tree, inputs, mask)
            stack.pop()
        return self.values[net]


SIMULATION_WORDS = 64
SIMULATION_BITS = 64 * SIMULATION_WORDS


def random_pattern(leaf_values):
    """Random bits, a quarter each at densities of 1/2, 1/16, 15/16 and 1/2 again, so that
    wide ANDs and ORs of leaves are seen both ways."""
    generator = leaf_values['<random>']
    quarter = SIMULATION_BITS // 4
    plain = generator.getrandbits(quarter)
    sparse = ~0
    dense = 0
    for _ in range(4):
        sparse &= generator.getrandbits(quarter)
        dense |= generator.getrandbits(quarter)
    return plain | (sparse << quarter) | (dense << 2 * quarter) | (generator.getrandbits(quarter) << 3 * quarter)


class Prover:
    """The prover (z3) in one session: is a new net equal to an old one, given cut points."""

    def __init__(self, timeout_ms):
        self.process = subprocess.Popen(['z3', '-in', '-smt2'], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.process.stdin.write(f'(set-option :timeout {timeout_ms})\n')
        self.calls = defaultdict(int)

    def declare(self, line):
        self.process.stdin.write(line + '\n')

    def check(self, lines):
        self.process.stdin.write('(push 1)\n' + '\n'.join(lines) + '\n(check-sat)\n(pop 1)\n')
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ('sat', 'unsat', 'unknown'):
            sys.exit(f'eco_cones: the prover answered {answer!r}')
        self.calls[answer] += 1
        return answer

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class Matcher:
    """Finds for each net of the ECO netlist a release net with the same function, from its
    inputs' matches (same gate on the same nets), from equal cones, or by a proof on
    nets whose simulated values agree. Old nets are taken through buffers to their source."""

    CONE_LIMIT = 3000

    def __init__(self, release, eco, release_hash, eco_hash, release_simulator, eco_simulator,
                 functions, prover):
        self.release = release
        self.eco = eco
        self.release_hash = release_hash
        self.eco_hash = eco_hash
        self.release_simulator = release_simulator
        self.eco_simulator = eco_simulator
        self.functions = functions
        self.prover = prover
        self.image = {}
        self.images = set()
        self.tried = set()
        self.by_gate = {}
        self.by_hash = {}
        self.by_value = None
        self.old_symbols = {}
        for instance, master in release.cells.items():
            function = function_of(master)
            if SEQUENTIAL.match(master) or function in ('BUF', 'TIEHI', 'TIELO'):
                continue
            inputs = [(pin, self.source(net)) for pin, net in release_hash.input_nets(instance)]
            for pin, net in release.pins[instance].items():
                if release.driver.get(net) == (instance, pin):
                    self.by_gate.setdefault(self.gate_key(function, pin, inputs), net)
                    self.by_hash.setdefault(release_hash.hash(net), net)

    @staticmethod
    def gate_key(function, pin, inputs):
        if function in SYMMETRIC:
            return (function, pin, tuple(sorted(net for _, net in inputs)))
        return (function, pin, tuple(inputs))

    def source(self, net):
        """Old net through buffers to the net that its first non-buffer driver drives."""
        while True:
            driver = self.release.driver.get(net)
            if driver is None or driver[0] == '<port>':
                return net
            master = self.release.cells[driver[0]]
            if function_of(master) != 'BUF' or SEQUENTIAL.match(master):
                return net
            net = self.release.pins[driver[0]]['A']

    def leaf_image(self, net):
        driver = self.eco.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == '<port>':
            return pin if pin in self.release.driver else None
        master = self.eco.cells[instance]
        if SEQUENTIAL.match(master):
            old = self.release.pins.get(instance, {}).get(pin)
            return self.source(old) if old else None
        return None

    def value_index(self):
        if self.by_value is None:
            self.by_value = defaultdict(list)
            for net in self.release.driver:
                if self.release.driver[net][0] != '<port>' and self.source(net) == net:
                    self.by_value[self.release_simulator.value(net)].append(net)
        return self.by_value

    def match(self, net):
        """Matches the net and its fan-in cone, inputs first."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.image or current in self.tried:
                stack.pop()
                continue
            driver = self.eco.driver.get(current)
            leaf = self.leaf_image(current)
            if driver is None or driver[0] == '<port>' or SEQUENTIAL.match(self.eco.cells[driver[0]]):
                if leaf is not None:
                    self.set_image(current, leaf)
                else:
                    self.tried.add(current)
                stack.pop()
                continue
            instance, pin = driver
            sources = self.eco_hash.input_nets(instance)
            missing = [source for _, source in sources if source not in self.image and source not in self.tried]
            if missing:
                stack.extend(dict.fromkeys(missing))
                continue
            stack.pop()
            self.tried.add(current)
            function = function_of(self.eco.cells[instance])
            if function == 'BUF':
                if sources[0][1] in self.image:
                    self.set_image(current, self.image[sources[0][1]])
                continue
            if function in ('TIEHI', 'TIELO'):
                continue
            if all(source in self.image for _, source in sources):
                key = self.gate_key(function, pin, [(input_pin, self.image[source]) for input_pin, source in sources])
                if key in self.by_gate:
                    self.set_image(current, self.by_gate[key])
                    continue
            old = self.by_hash.get(self.eco_hash.hash(current))
            if old is not None:
                self.set_image(current, old)
                continue
            for old in self.value_index().get(self.eco_simulator.value(current), [])[:3]:
                if self.prove(current, old) == 'unsat':
                    self.set_image(current, old)
                    break

    def set_image(self, net, old):
        self.image[net] = old
        self.images.add(old)
        self.tried.discard(net)

    def old_symbol(self, net):
        """Symbol of an old net, defined once for the session over the old netlist's leaves;
        declarations go straight to the prover, outside any query."""
        net = self.source(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.old_symbols:
                stack.pop()
                continue
            symbol = f'o{len(self.old_symbols)}'
            if self.is_leaf(self.release, current):
                self.prover.declare(f'(declare-const {symbol} Bool)')
                self.old_symbols[current] = symbol
                stack.pop()
                continue
            instance, pin = self.release.driver[current]
            sources = [(input_pin, self.source(source)) for input_pin, source in self.release_hash.input_nets(instance)]
            missing = [source for _, source in sources if source not in self.old_symbols]
            if missing:
                stack.extend(dict.fromkeys(missing))
                continue
            tree = self.functions[self.release.cells[instance]][pin]
            names = {input_pin: self.old_symbols[source] for input_pin, source in sources}
            self.prover.declare(f'(define-fun {symbol} () Bool {smt_expression(tree, names)})')
            self.old_symbols[current] = symbol
            stack.pop()
        return self.old_symbols[net]

    def prove(self, new, old):
        """Both sides reach the leaves; new nets with a match stand for their old net, so
        the prover sees the two cones share all that is matched."""
        old_symbol = self.old_symbol(old)
        lines = []
        symbols = {}
        stack = [new]
        while stack:
            current = stack[-1]
            if current in symbols:
                stack.pop()
                continue
            if current in self.image and current != new:
                symbols[current] = self.old_symbol(self.image[current])
                stack.pop()
                continue
            driver = self.eco.driver.get(current)
            if driver is None or driver[0] == '<port>' or SEQUENTIAL.match(self.eco.cells[driver[0]]):
                if current not in self.image:
                    return 'unknown'
                symbols[current] = self.old_symbol(self.image[current])
                stack.pop()
                continue
            instance, pin = driver
            sources = self.eco_hash.input_nets(instance)
            missing = [source for _, source in sources if source not in symbols]
            if missing:
                stack.extend(dict.fromkeys(missing))
                continue
            tree = self.functions[self.eco.cells[instance]][pin]
            names = {input_pin: symbols[source] for input_pin, source in sources}
            symbol = f'n{len(symbols)}'
            lines.append(f'(define-fun {symbol} () Bool {smt_expression(tree, names)})')
            symbols[current] = symbol
            stack.pop()
            if len(symbols) > self.CONE_LIMIT:
                return 'unknown'
        lines.append(f'(assert (not (= {old_symbol} {symbols[new]})))')
        return self.prover.check(lines)

    @staticmethod
    def is_leaf(netlist, net):
        driver = netlist.driver.get(net)
        return driver is None or driver[0] == '<port>' or SEQUENTIAL.match(netlist.cells[driver[0]]) is not None


def endpoints(netlist, directions):
    """Data pins of registers, clock gates and macros, and output ports, with their nets."""
    result = {}
    for instance, master in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in netlist.pins[instance].items():
            if directions[master].get(pin) == 'INPUT':
                result[(instance, pin)] = net
    for port in netlist.outputs:
        result[('<port>', port)] = port
    return result


def read_def_components(path):
    """Instance names and masters of a DEF (its names unescaped)."""
    components = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if inside:
                if line.startswith('END COMPONENTS'):
                    break
                words = line.split()
                if len(words) >= 3 and words[0] == '-':
                    components[words[1].replace('\\', '')] = words[2]
    return components


def cones(args):
    lefs = args.lef
    directions, widths = read_lef_pins(lefs)
    release = Netlist(args.release, directions, widths)
    eco = Netlist(args.eco, directions, widths)
    release_hash = Hasher(release, directions)
    eco_hash = Hasher(eco, directions)
    release_points = endpoints(release, directions)
    eco_points = endpoints(eco, directions)

    # registers: the ECO may change only next-state and enable logic
    release_state = {name for name, master in release.cells.items() if SEQUENTIAL.match(master)}
    eco_state = {name for name, master in eco.cells.items() if SEQUENTIAL.match(master)}
    added = sorted(eco_state - release_state)
    removed = sorted(release_state - eco_state)
    faults = []
    if added:
        faults.append(f'{len(added)} registers added, such as {added[:5]}')
    if removed:
        faults.append(f'{len(removed)} registers removed, such as {removed[:5]}')
    for name in sorted(release_state & eco_state):
        if release.cells[name] != eco.cells[name] and function_of(release.cells[name]) != function_of(eco.cells[name]):
            faults.append(f'{name} is {release.cells[name]} in the release and {eco.cells[name]} now')

    # Synthesis does not rebuild unchanged logic gate for gate, so each net of the new
    # netlist is matched to a release net of the same function where one exists (see
    # Matcher). A data pin whose new net matches its old one is unchanged; any other one
    # changed, also where no proof was found, which is safe since its new cone is the ECO
    # netlist's own logic.
    candidates = []
    for point in sorted(set(release_points) | set(eco_points)):
        old = release_hash.hash(release_points[point]) if point in release_points else None
        new = eco_hash.hash(eco_points[point]) if point in eco_points else None
        if old != new:
            candidates.append(point)
    functions = read_liberty_functions(args.liberty)
    leaf_values = {'<mask>': (1 << SIMULATION_BITS) - 1, '<random>': random.Random(1)}
    release_simulator = Simulator(release, release_hash, functions, leaf_values)
    eco_simulator = Simulator(eco, eco_hash, functions, leaf_values)
    prover = Prover(args.timeout_ms)
    matcher = Matcher(release, eco, release_hash, eco_hash, release_simulator, eco_simulator, functions, prover)
    outcomes = {}
    for point in candidates:
        if point not in release_points or point not in eco_points:
            continue
        new_net = eco_points[point]
        old_net = matcher.source(release_points[point])
        matcher.match(new_net)
        if matcher.image.get(new_net) == old_net:
            outcomes[point] = 'matched'
            continue
        if release_simulator.value(old_net) != eco_simulator.value(new_net):
            outcomes[point] = 'simulated different'
            continue
        proof = matcher.prove(new_net, old_net)
        outcomes[point] = {'unsat': 'proved equal', 'sat': 'proved different', 'unknown': 'undecided'}[proof]
    tally = defaultdict(int)
    for outcome in outcomes.values():
        tally[outcome] += 1
    print(f'eco_cones: {len(release_points)} data pins, {len(candidates)} differ in structure: '
          + ', '.join(f'{outcome} {count}' for outcome, count in sorted(tally.items()))
          + '; prover calls ' + ', '.join(f'{answer} {count}' for answer, count in sorted(prover.calls.items())))
    changed = []
    for point in candidates:
        if outcomes.get(point) in ('matched', 'proved equal'):
            continue
        instance, pin = point
        master = eco.cells.get(instance, '')
        data_pin = (pin in FLOP_DATA_PINS and master.startswith('DFF')) or \
                   (pin in GATE_DATA_PINS and master.startswith('ICG')) or master.startswith('fake')
        if instance == '<port>' or not data_pin or point not in release_points or point not in eco_points:
            faults.append(f'unsupported change at {instance}/{pin}')
            continue
        changed.append(point)

    prover.close()

    # the routed database's instances: a matched release net serves where its driver is there
    # and its output, in the routed netlist, still has the synthesized function. Timing repair
    # keeps instance names but may hand a gate's loads to an inverter pair that it adds, so
    # that the gate's own output becomes the complement (seen on release 1.0: 278 inverters);
    # each candidate is simulated on the shared leaf values, and one that differs is rebuilt.
    placed = read_def_components(args.release_def)
    layout = Netlist(args.release_layout, directions, widths)
    layout_simulator = Simulator(layout, Hasher(layout, directions), functions, leaf_values)
    rejected = set()

    def in_database(old_net):
        old_net = matcher.source(old_net)
        driver = release.driver.get(old_net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == '<port>':
            return ('port', pin)
        master = release.cells[instance]
        if instance not in placed or instance not in layout.cells:
            return None
        if not (SEQUENTIAL.match(master) or function_of(placed[instance]) == function_of(master)):
            return None
        layout_net = layout.pins[instance].get(pin)
        if layout_net is None or layout.driver.get(layout_net) != (instance, pin) or \
                layout_simulator.value(layout_net) != release_simulator.value(old_net):
            rejected.add((instance, pin))
            return None
        return ('pin', instance, pin)

    # patch: new gates for every node that the database does not compute yet
    cells = []
    connections = []
    built = {}
    counter = [0]
    reused = set()

    def new_name(kind):
        counter[0] += 1
        return f'{args.prefix}_{kind}{counter[0]}'

    def reference(net):
        """Where the database has the value of the ECO netlist's net; builds gates as needed."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in built:
                pending.pop()
                continue
            target = in_database(matcher.image[current]) if current in matcher.image else None
            if target is not None:
                built[current] = target
                if target[0] == 'pin':
                    reused.add(target)
                pending.pop()
                continue
            driver = eco.driver.get(current)
            if driver is None:
                sys.exit(f'eco_cones: net {current} of the cone has no driver')
            instance, pin = driver
            if instance == '<port>' or SEQUENTIAL.match(eco.cells[instance]):
                sys.exit(f'eco_cones: {instance}/{pin} is not in the routed database')
            master = eco.cells[instance]
            sources = eco_hash.input_nets(instance)
            missing = [source for _, source in sources if source not in built]
            if missing:
                pending.extend(missing)
                continue
            if function_of(master) == 'BUF':
                built[current] = built[sources[0][1]]
                pending.pop()
                continue
            name = new_name('cell')
            output_net = new_name('net')
            cells.append((name, master, pin, output_net))
            for input_pin, source in sources:
                connections.append((name, input_pin) + built[source])
            built[current] = ('new', output_net)
            pending.pop()
        return built[net]
    rewires = []
    report = []
    for instance, pin in changed:
        net = eco_points[(instance, pin)]
        before = len(cells)
        rewires.append((instance, pin) + reference(net))
        report.append((instance, pin, release_hash.cone_size(release_points[(instance, pin)]),
                       eco_hash.cone_size(net), len(cells) - before, outcomes.get((instance, pin), 'new')))

    with open(args.report, 'w') as file:
        file.write(f'# data pins {len(release_points)}, structurally different {len(candidates)}: '
                   + ', '.join(f'{outcome} {count}' for outcome, count in sorted(tally.items())) + '\n')
        file.write(f'# changed data pins: {len(changed)}; new cells: {len(cells)}; '
                   f'database gates reused: {len(reused)}; gates whose routed function differs, not reused: '
                   f'{len(rejected)}\n')
        file.write('register\tpin\trelease_cone\teco_cone\tcells_added\tproof\n')
        for row in report:
            file.write('\t'.join(str(item) for item in row) + '\n')
        for fault in faults:
            file.write(f'FAULT\t{fault}\n')
    with open(args.patch, 'w') as file:
        for name, master, pin, net in cells:
            file.write(f'cell\t{name}\t{master}\t{pin}\t{net}\n')
        for row in connections:
            file.write('connect\t' + '\t'.join(row) + '\n')
        for row in rewires:
            file.write('rewire\t' + '\t'.join(row) + '\n')

    print(f'eco_cones: {len(changed)} changed data pins, {len(cells)} new cells, {len(reused)} database gates '
          f'reused, {len(rejected)} not reused since their routed function differs')
    for row in report:
        print('  {}/{}: cone {} gates in the release, {} now, {} added ({})'.format(*row))
    for fault in faults:
        print(f'eco_cones: FAULT {fault}')
    if faults:
        sys.exit(1)
    if not changed:
        print('eco_cones: the netlists have the same register cones; the patch is empty')


# comparison of two final DEFs


def read_def(path):
    """Components (master, place) and a digest of each net's wiring, from a DEF."""
    components = {}
    wiring = {}
    section = None
    net = None
    digest = None
    with open(path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('NETS'):
                section = 'nets'
            elif line.startswith('END '):
                section = None
            elif section == 'components':
                words = line.split()
                if len(words) >= 3 and words[0] == '-':
                    match = re.search(r'\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', line)
                    components[words[1]] = (words[2], match.groups()[1:] if match else None)
            elif section == 'nets':
                text = line.strip()
                if text.startswith('- '):
                    net = text.split()[1]
                    digest = None
                if net is None:
                    continue
                if '+ ROUTED' in text:
                    digest = hashlib.sha1()
                    text = text[text.index('+ ROUTED'):]
                if digest is not None:
                    digest.update(text.encode())
                if text.endswith(';'):
                    wiring[net] = digest.hexdigest() if digest else ''
                    net = None
    return components, wiring


def changes(args):
    release_cells, release_wiring = read_def(args.release_def)
    eco_cells, eco_wiring = read_def(args.eco_def)
    filler = re.compile(r'^(FILLER|DECAP|TAPCELL)')
    counts = defaultdict(int)
    lines = []
    for name in sorted(set(release_cells) | set(eco_cells)):
        old = release_cells.get(name)
        new = eco_cells.get(name)
        master = (new or old)[0]
        kind = 'fill' if filler.match(master) else 'cell'
        if old is None:
            counts[f'{kind}s_added'] += 1
            lines.append(f'added\t{name}\t{new[0]}')
        elif new is None:
            counts[f'{kind}s_removed'] += 1
            lines.append(f'removed\t{name}\t{old[0]}')
        else:
            if old[0] != new[0]:
                counts[f'{kind}s_resized'] += 1
                lines.append(f'resized\t{name}\t{old[0]}\t{new[0]}')
            if old[1] != new[1]:
                counts[f'{kind}s_moved'] += 1
                lines.append(f'moved\t{name}\t{old[1]}\t{new[1]}')
    for name in sorted(set(release_wiring) | set(eco_wiring)):
        if release_wiring.get(name) != eco_wiring.get(name):
            counts['nets_rerouted'] += 1
            lines.append(f'rerouted\t{name}')
    with open(args.report, 'w') as file:
        for key in ('cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted',
                    'fills_added', 'fills_removed', 'fills_moved'):
            file.write(f'# {key} {counts[key]}\n')
        file.write('\n'.join(lines) + '\n')
    print(' '.join(f'{key}={counts[key]}' for key in ('cells_added', 'cells_removed', 'cells_resized',
                                                         'cells_moved', 'nets_rerouted')))


# next-state comparison of a layout netlist with the synthesized netlist


def compare(args):
    """Every register's and clock gate's data inputs, the macros' inputs and the outputs,
    simulated in both netlists on the same random values of ports and register outputs
    (4,096 patterns a round; the held ports low). Equal values are no proof; a difference is."""
    directions, widths = read_lef_pins(args.lef)
    reference = Netlist(args.reference, directions, widths)
    netlist = Netlist(args.netlist, directions, widths)
    functions = read_liberty_functions(args.liberty)
    for port in args.hold_low:
        if port not in reference.inputs:
            sys.exit(f'eco_cones compare: no input port {port} in {args.reference}')
    skipped_pins = re.compile(args.skip_pins)
    skipped_outputs = re.compile(args.skip_outputs)
    points = []
    missing = []
    for instance, master in sorted(reference.cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in sorted(reference.pins[instance].items()):
            if directions[master].get(pin) != 'INPUT' or skipped_pins.match(pin):
                continue
            if instance not in netlist.cells or pin not in netlist.pins[instance]:
                missing.append(f'{instance}/{pin}')
                continue
            points.append((f'{instance}/{pin}', net, netlist.pins[instance][pin]))
    for port in reference.outputs:
        if skipped_outputs.match(port):
            continue
        if port not in netlist.outputs:
            missing.append(port)
            continue
        points.append((port, port, port))
    different = set()
    for round_ in range(args.rounds):
        leaf_values = {'<mask>': (1 << SIMULATION_BITS) - 1, '<random>': random.Random(round_ + 1)}
        for port in args.hold_low:
            leaf_values[('port', port)] = 0
        reference_simulator = Simulator(reference, Hasher(reference, directions), functions, leaf_values)
        netlist_simulator = Simulator(netlist, Hasher(netlist, directions), functions, leaf_values)
        different |= {name for name, old, new in points
                      if reference_simulator.value(old) != netlist_simulator.value(new)}
    different = sorted(different)
    with open(args.report, 'w') as file:
        file.write(f'# compared {len(points)}, different {len(different)}, missing {len(missing)}\n')
        for name in different:
            file.write(f'different\t{name}\n')
        for name in missing:
            file.write(f'missing\t{name}\n')
    print(f'next state: {len(points)} data inputs and outputs compared on {args.rounds * SIMULATION_BITS} random patterns, '
          f'{len(different)} different, {len(missing)} missing in {args.netlist}')
    for name in (different + missing)[:10]:
        print(f'  {name}')
    if different or missing or not points:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    cone_parser = commands.add_parser('cones')
    cone_parser.add_argument('--release', required=True, help='release synthesized netlist')
    cone_parser.add_argument('--eco', required=True, help='ECO synthesized netlist')
    cone_parser.add_argument('--release-def', required=True, help='routed DEF whose gates may be reused')
    cone_parser.add_argument('--release-layout', required=True,
                             help='netlist of the same routed database, to check each reused gate')
    cone_parser.add_argument('--lef', nargs='+', required=True)
    cone_parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files with the cell functions')
    cone_parser.add_argument('--timeout-ms', type=int, default=10000)
    cone_parser.add_argument('--prefix', default='eco1')
    cone_parser.add_argument('--report', required=True)
    cone_parser.add_argument('--patch', required=True)
    change_parser = commands.add_parser('changes')
    change_parser.add_argument('--release-def', required=True)
    change_parser.add_argument('--eco-def', required=True)
    change_parser.add_argument('--report', required=True)
    compare_parser = commands.add_parser('compare')
    compare_parser.add_argument('--reference', required=True, help='synthesized netlist')
    compare_parser.add_argument('--netlist', required=True, help='netlist of a layout database')
    compare_parser.add_argument('--lef', nargs='+', required=True)
    compare_parser.add_argument('--liberty', nargs='+', required=True)
    compare_parser.add_argument('--hold-low', nargs='*', default=[], help='input ports held at 0')
    compare_parser.add_argument('--skip-pins', default=r'^(CLK|clk|SE|SI)$', help='register pins not compared')
    compare_parser.add_argument('--skip-outputs', default=r'^scan_out\b', help='output ports not compared')
    compare_parser.add_argument('--rounds', type=int, default=16, help='rounds of 4,096 random patterns')
    compare_parser.add_argument('--report', required=True)
    args = parser.parse_args()
    {'cones': cones, 'changes': changes, 'compare': compare}[args.command](args)


if __name__ == '__main__':
    main()
