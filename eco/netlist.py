"""Reading of a flat gate-level netlist and of the kit's Liberty functions, for the ECO's tap search."""
import collections
import gzip
import random
import re

OUTPUT_PINS = re.compile(r'^(Y|QN|Q|SN|CON|GCLK|H|L|rd_out\[\d+\])$')
CUT_MASTERS = ('SDF', 'DFF', 'ICG', 'fake', 'TIE')


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ('wire', 'input', 'output', 'assign', 'module', 'inout'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)', connections, re.S):
            value = pin.group(2).strip()
            if value.startswith('{'):
                bits = [bit.strip() for bit in value[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin.group(1), index)] = bit
            elif value:
                pins[pin.group(1)] = value
        instances[name.lstrip('\\')] = (master, pins)
    return instances


def read_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as library:
            for line in library:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell in masters:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


class Expression:
    """Liberty function syntax: ! or ' for not, * or & for and, + or | for or, ^ for xor."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError('unparsed function: ' + text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            node = ('or', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ('*', '&') or (self.peek() not in (None, '+', '|', '^', ')', "'")):
            if self.peek() in ('*', '&'):
                self.take()
            node = ('and', node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            return ('not', self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == '(':
            node = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced function')
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('pin', token)

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'pin':
            return values[node[1]]
        if kind == 'const':
            return mask if node[1] else 0
        if kind == 'not':
            return mask ^ self.evaluate(values, mask, node[1])
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


class Netlist:
    def __init__(self, path, libraries):
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if OUTPUT_PINS.match(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        masters = {master for master, _ in self.instances.values()}
        self.functions = read_functions(libraries, masters)
        self.parsed = {}

    def is_cut(self, net):
        if net not in self.driver:
            return True
        master = self.instances[self.driver[net][0]][0]
        return master.startswith(CUT_MASTERS)

    def cut_name(self, net):
        if net not in self.driver:
            return ('port', net)
        return self.driver[net]

    def support(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if self.is_cut(net):
            return {self.cut_name(net)}
        name, _ = self.driver[net]
        found = set()
        for pin, other in self.instances[name][1].items():
            if not OUTPUT_PINS.match(pin):
                found |= self.support(other, seen)
        return found

    def cone_nets(self, name, seen=None):
        """Nets in the combinational fan-in of an instance, its own inputs included."""
        seen = set() if seen is None else seen
        for pin, net in self.instances[name][1].items():
            if OUTPUT_PINS.match(pin) or net in seen:
                continue
            seen.add(net)
            if not self.is_cut(net):
                self.cone_nets(self.driver[net][0], seen)
        return seen

    def value(self, net, inputs, mask, memo):
        if net in memo:
            return memo[net]
        if self.is_cut(net):
            result = inputs[self.cut_name(net)]
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            key = (master, pin)
            if key not in self.parsed:
                self.parsed[key] = Expression(self.functions[master][pin])
            values = {other_pin: self.value(other, inputs, mask, memo)
                      for other_pin, other in pins.items() if not OUTPUT_PINS.match(other_pin)}
            result = self.parsed[key].evaluate(values, mask)
        memo[net] = result
        return result

    def matches(self, net, expected, cuts, rounds=4, width=64):
        """+1 if the net equals the expected function of the cut points, -1 if its inverse, 0 otherwise."""
        mask = (1 << width) - 1
        generator = random.Random(1)
        polarity = None
        for _ in range(rounds):
            inputs = {cut: generator.getrandbits(width) for cut in cuts}
            got = self.value(net, inputs, mask, {})
            want = expected(inputs, mask)
            if got == want and polarity in (None, 1):
                polarity = 1
            elif got == mask ^ want and polarity in (None, -1):
                polarity = -1
            else:
                return 0
        return polarity

    def find(self, pattern):
        matches = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(matches) != 1:
            raise LookupError('%d instances match %s' % (len(matches), pattern))
        return matches[0]
