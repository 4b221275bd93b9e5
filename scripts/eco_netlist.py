import random
import re

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){}.,;:\[\]]|\S")


def strip(name):
    """Net or cell name without the escape."""
    return name.strip().lstrip('\\')


class Library:
    """Pin directions and output functions of the standard cells."""

    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        direction = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    self.pins.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(ff|latch|statetable)\s*\(', line)
                if match:
                    self.sequential.add(cell)
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    self.pins[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    self.functions[(cell, pin)] = match.group(1)

    def outputs(self, master):
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == 'output']

    def is_output(self, master, pin):
        pins = self.pins.get(master, {})
        return pins.get(pin, pins.get(pin.split('[')[0])) == 'output'


class Netlist:
    """One flat module: ports, cells with pin to net maps (bit-blasted), assigns."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.order = []
        self.assigns = []
        with open(path) as channel:
            text = channel.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        statements = self.statements(text)
        for tokens in statements:
            self.statement(tokens)

    @staticmethod
    def statements(text):
        tokens = [token.strip() if not token.startswith('\\') else token.strip() for token in TOKEN.findall(text)]
        current = []
        for token in tokens:
            if token == ';':
                yield current
                current = []
            else:
                current.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == 'module':
            return
        if head in ('input', 'output'):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == '[':
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[5:]
            names = [strip(token) for token in rest if token != ',']
            for name in names:
                bits = [name] if width is None else ['%s[%d]' % (name, bit) for bit in range(width[1], width[0] + 1)]
                (self.inputs if head == 'input' else self.outputs).extend(bits)
            return
        if head in ('wire', 'endmodule'):
            return
        if head == 'assign':
            equal = tokens.index('=')
            self.assigns.append((strip(''.join(tokens[1:equal])), strip(''.join(tokens[equal + 1:]))))
            return
        master = head
        name = strip(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != '.':
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            index += 2
            value = []
            while True:
                token = tokens[index]
                if token == '(':
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif token == ')':
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                value.append(token)
                index += 1
            nets = self.expression(value)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins['%s[%d]' % (pin, bit)] = net
        self.cells[name] = (master, pins)
        self.order.append(name)

    @staticmethod
    def expression(tokens):
        if not tokens:
            return [None]
        if tokens[0] == '{':
            nets = []
            part = []
            for token in tokens[1:]:
                if token in (',', '}'):
                    if part:
                        nets.append(strip(''.join(part)))
                    part = []
                else:
                    part.append(token)
            return nets
        return [strip(''.join(tokens))]


def drivers(netlist, library):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net is not None and (library.is_output(master, pin) or library.is_output(master, pin.split('[')[0])):
                found[net] = (name, pin)
    return found


def loads(netlist, library):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net is not None and not (library.is_output(master, pin) or library.is_output(master, pin.split('[')[0])):
                found.setdefault(net, []).append((name, pin))
    return found


def register_base(name):
    return re.sub(r'\$_\w+_$', '', name)


def python_function(text):
    """A liberty function as a Python expression over pin variables and a mask."""
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'([A-Za-z_]\w*)', r'v["\1"]', expression)
    return compile('(%s) & mask' % expression, text, 'eval')


class Simulator:
    """Random words on every leaf (register outputs, ports, macro outputs),
    shared by name between netlists, and the value of every other net."""

    def __init__(self, library, width, seed):
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.compiled = {}
        self.groups = {}

    def leaf(self, name):
        if name not in self.leaves:
            # A third of the patterns give every leaf of a bus one value, so
            # that comparisons of whole words are exercised.
            group = re.sub(r'\d+', '#', name)
            if group not in self.groups:
                self.groups[group] = self.random.getrandbits(self.width)
            third = self.width // 3
            value = self.random.getrandbits(self.width)
            tied = self.groups[group]
            mixed = (value & ((1 << third) - 1)) | (tied & (((1 << third) - 1) << third)) \
                | ((value if self.random.random() < 0.5 else tied) & (self.mask ^ ((1 << (2 * third)) - 1)))
            self.leaves[name] = mixed
        return self.leaves[name]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = python_function(self.library.functions[key])
        return self.compiled[key]

    def is_leaf_cell(self, master):
        library = self.library
        return master in library.sequential or not any((master, pin) in library.functions for pin in library.outputs(master))

    def run(self, netlist, leaf_name):
        """Values of all nets. leaf_name(cell, master, pin) names a register or macro output."""
        values = {}
        for port in netlist.inputs:
            values[port] = self.leaf('port:' + port)
        driver = drivers(netlist, self.library)
        for name, (master, pins) in netlist.cells.items():
            if not self.is_leaf_cell(master):
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if driver.get(net, (None,))[0] != name:
                    continue
                if pin == 'Q_N':
                    values[net] = self.mask ^ self.leaf(leaf_name(name, master, 'Q'))
                else:
                    values[net] = self.leaf(leaf_name(name, master, pin))

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in driver:
                    values[current] = self.leaf('float:' + current)
                    stack.pop()
                    continue
                cell, pin = driver[current]
                master, pins = netlist.cells[cell]
                inputs = {input_pin: net for input_pin, net in pins.items()
                          if net is not None and not self.library.is_output(master, input_pin)}
                missing = [net for net in inputs.values() if net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                v = {input_pin: values[net] for input_pin, net in inputs.items()}
                for output in self.library.outputs(master):
                    if pins.get(output) is not None:
                        values[pins[output]] = self.evaluate(master, output, v)
                stack.pop()
            return values[net]

        for net in list(driver):
            value(net)
        for target, source in netlist.assigns:
            values[target] = value(source)
        return values

    def evaluate(self, master, pin, v):
        text = self.library.functions[(master, pin)].strip()
        if text == '1':
            return self.mask
        if text == '0':
            return 0
        return eval(self.function(master, pin), {'v': v, 'mask': self.mask})
