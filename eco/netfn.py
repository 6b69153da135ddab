import random
import re

# Outputs of these cells are cone boundaries: registers, latches and clock gates.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def liberty_functions(paths):
    """Output pin functions of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = [(match.start(), match.group(1))
                    for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', body, re.M)]
            functions = {}
            for number, (pin_start, pin) in enumerate(pins):
                pin_end = pins[number + 1][0] if number + 1 < len(pins) else len(body)
                match = re.search(r'^\s*function\s*:\s*"([^"]+)"', body[pin_start:pin_end], re.M)
                if match:
                    functions[pin] = match.group(1)
            cells[name] = functions
    return cells


def compiled(function):
    """A Liberty function as Python on bit vectors; a constant 1 is every pattern's bit."""
    text = function.strip()
    if text == "1":
        text = "-1"
    return compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), function, "eval")


def escaped(name):
    """The database's form of a Verilog name with hierarchy and bus bits."""
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


class Netlist:
    """Nets of a placed block as bit-parallel logic functions of registers, block pins and ports.

    A value is a Python integer whose bit n is the net's value in pattern n. Register outputs are leaves: a register's
    state is a pattern, its QN pin the complement."""

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.compiled = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def leaf(self, net):
        iterm = self.driver(net)
        if iterm is None:
            return ("port", plain(net.getName()))
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return ("block", plain(inst.getName()), iterm.getMTerm().getName())
        if SEQUENTIAL.match(inst.getMaster().getName()):
            return ("register", plain(inst.getName()), iterm.getMTerm().getName())
        return None

    def cone(self, nets):
        """Every net in the fan-in of the given nets with its distance from them, in cells."""
        distance = {}
        stack = [(net, 0) for net in nets]
        while stack:
            net, steps = stack.pop()
            name = net.getName()
            if name in distance and distance[name] <= steps:
                continue
            distance[name] = steps
            if self.leaf(net) is not None:
                continue
            for iterm in self.driver(net).getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    stack.append((iterm.getNet(), steps + 1))
        return distance

    def value(self, net, leaf_value, memo):
        name = net.getName()
        if name in memo:
            return memo[name]
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf_value(leaf)
        else:
            iterm = self.driver(net)
            inst = iterm.getInst()
            key = (inst.getMaster().getName(), iterm.getMTerm().getName())
            if key not in self.compiled:
                self.compiled[key] = compiled(self.functions[key[0]][key[1]])
            inputs = {}
            for other in inst.getITerms():
                if other.isInputSignal():
                    if other.getNet() is None:
                        raise RuntimeError(f"{plain(inst.getName())}/{other.getMTerm().getName()} is open")
                    inputs[other.getMTerm().getName()] = self.value(other.getNet(), leaf_value, memo)
            result = eval(self.compiled[key], {}, inputs)
        memo[name] = result
        return result


class Patterns:
    """Input patterns: the named variables take every combination, every other leaf a random pattern.

    There are at least 4,096 patterns, so that a net that also depends on other leaves is told apart.

    A one-hot state register's flops follow a binary state code, so only legal states occur."""

    def __init__(self, enumerated, one_hot, random):
        self.count = 1 << max(len(enumerated), 12)
        self.mask = (1 << self.count) - 1
        self.random = random
        self.state = {}
        self.alias = {}
        for index, name in enumerate(enumerated):
            self.state[name] = sum(1 << n for n in range(self.count) if (n >> index) & 1)
        for code, flops in one_hot.items():
            bits = (len(flops) - 1).bit_length()
            for value, flop in enumerate(flops):
                pattern = self.mask
                for bit in range(bits):
                    code_bit = self.get(f"{code}#{bit}")
                    pattern &= code_bit if (value >> bit) & 1 else self.mask ^ code_bit
                self.state[flop] = pattern

    def get(self, name):
        if name not in self.state:
            if isinstance(self.random, str):
                # Seeded by name, so that two netlists see the same value on a leaf of the same name
                self.state[name] = random.Random(f"{self.random}:{name}").getrandbits(self.count)
            else:
                self.state[name] = self.random.getrandbits(self.count)
        return self.state[name]

    def leaf_value(self, leaf):
        if leaf[0] == "register":
            state = self.get(self.alias.get(leaf[1], leaf[1]))
            return self.mask ^ state if leaf[2] == "QN" else state
        return self.get(":".join(leaf))

    def invert(self, value):
        return self.mask ^ value


class TextNetlist:
    """The same functions on a gate-level Verilog netlist as yosys writes it (cells with named pins, no assigns)."""

    def __init__(self, path, functions):
        with open(path) as file:
            text = file.read()
        self.functions = functions
        self.drivers = {}
        self.cells = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master not in functions:
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
            name = plain(name.strip())
            self.cells[name] = (master, {pin: plain(net) for pin, net in pins.items()})
            for pin in functions[master]:
                if pin in pins:
                    self.drivers[plain(pins[pin])] = (name, pin)
        self.compiled = {}

    def leaf(self, net):
        if net not in self.drivers:
            return ("port", net)
        name, pin = self.drivers[net]
        if SEQUENTIAL.match(self.cells[name][0]):
            return ("register", name, pin)
        return None

    def input_d(self, register):
        return self.cells[register][1]["D"]

    def value(self, net, leaf_value, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf_value(leaf)
        else:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compiled(self.functions[master][pin])
            inputs = {other: self.value(source, leaf_value, memo) for other, source in pins.items()
                      if other not in self.functions[master]}
            result = eval(self.compiled[key], {}, inputs)
        memo[net] = result
        return result
