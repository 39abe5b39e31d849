import gzip
import hashlib
import random
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    if position != len(text):
        raise NetlistError(f"{source}: cannot read the end of the file")
    return found


class Netlist:
    """One flat module: ports, and instances with their pins joined to nets by name."""

    def __init__(self):
        self.ports = {}         # bit name -> input or output
        self.instances = {}     # name -> [master, {pin: net}]
        self.aliases = {}       # net -> net, from assign statements

    def net_of(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Parser:
    def __init__(self, text, source):
        self.items = tokens(text, source)
        self.index = 0
        self.source = source
        self.ranges = {}

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise NetlistError(f"{self.source}: expected {value or 'a token'} near token {self.index}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def name(self):
        kind, value = self.peek()
        if kind != "name":
            raise NetlistError(f"{self.source}: expected a name near token {self.index}, found {value!r}")
        self.index += 1
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # one connection: a list of net bits, MSB first; None is an open or constant bit
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width, digits = value.lower().split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits.lstrip("s")[0]]
            number = digits.lstrip("s")[1:].replace("_", "")
            width = int(width) if width else 32
            if any(char in number for char in "xz"):
                return ["1'bx"] * width
            bits = bin(int(number, base))[2:].zfill(width)[-width:]
            return [f"1'b{bit}" for bit in bits]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def module(self, pin_width):
        netlist = Netlist()
        self.take("module")
        self.name()
        self.take("(")
        while self.peek()[1] != ")":
            self.name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return netlist
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                names = [self.name()]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.name())
                self.take(";")
                for name in names:
                    self.ranges[name] = width
                    if value != "wire":
                        for bit in self.bits(name):
                            netlist.ports[bit] = value
                continue
            if value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of unequal widths")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
                continue
            master = self.name()
            instance = self.name()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
                width = pin_width(master, pin)
                if width is None:
                    if len(bits) > 1:
                        raise NetlistError(f"{self.source}: {instance}.{pin} of {master} takes one bit, given {len(bits)}")
                    if bits:
                        pins[pin] = bits[0]
                else:
                    if bits and len(bits) != width:
                        raise NetlistError(f"{self.source}: {instance}.{pin} of {master} takes {width} bits, given {len(bits)}")
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            self.take(")")
            self.take(";")
            if instance in netlist.instances:
                raise NetlistError(f"{self.source}: instance {instance} twice")
            netlist.instances[instance] = [master, {pin: net for pin, net in pins.items() if net is not None}]


class Cells:
    """Pin directions from LEF, and the Boolean function of each output from Liberty."""

    def __init__(self, lef_files, liberty_files):
        self.directions = {}    # master -> {pin: INPUT or OUTPUT}
        self.block = set()      # masters of class BLOCK
        self.functions = {}     # master -> {output pin: function}
        for path in lef_files:
            self.read_lef(path)
        for path in liberty_files:
            self.read_liberty(path)

    def read_lef(self, path):
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                self.directions.setdefault(master, {})
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                self.block.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                self.directions[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None

    def read_liberty(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        cell = pin = None
        for match in re.finditer(r'^\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)|^\s*function\s*:\s*"([^"]*)"', text, re.M):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match.group(1) == "pin":
                pin = match.group(2)
            elif cell and pin:
                self.functions.setdefault(cell, {})[pin] = " ".join(match.group(3).split())

    def known(self, master):
        return master in self.directions

    def outputs(self, master):
        return [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]

    def pin_width(self, master, pin):
        """Width of a bus pin of a macro, None for a one-bit pin."""
        if master not in self.directions:
            raise NetlistError(f"no LEF view of {master}")
        if pin in self.directions[master]:
            return None
        indices = [int(name[len(pin) + 1:-1]) for name in self.directions[master]
                   if name.startswith(pin + "[") and name.endswith("]")]
        if not indices:
            raise NetlistError(f"{master} has no pin {pin}")
        return max(indices) + 1

    def is_sequential(self, master):
        return master in self.block or "CLK" in self.directions.get(master, {})

    def is_physical(self, master):
        return bool(re.match(r"(TAPCELL|FILLER|DECAP)", master))


def platform_cells(platform):
    platform = Path(platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in ("fakeram7_256x32", "fakeram7_256x34", "fakeregfile_64x64")]
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        libraries += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
    missing = [str(path) for path in lefs + libraries if not path.exists()]
    if missing or not libraries:
        raise NetlistError(f"missing cell views: {', '.join(missing) or 'no Liberty files'}")
    return Cells(lefs, libraries)


def read_netlist(path, cells):
    text = Path(path).read_text()
    parser = Parser(text, str(path))
    netlist = parser.module(cells.pin_width)
    for name, (master, pins) in netlist.instances.items():
        if not cells.known(master):
            raise NetlistError(f"{path}: {name} is a {master}, which has no LEF view")
        for pin in pins:
            if pin not in cells.directions[master]:
                raise NetlistError(f"{path}: {name} of {master} has no pin {pin}")
        for pin, net in list(pins.items()):
            pins[pin] = netlist.net_of(net)
    return netlist


class Graph:
    """Drivers and loads of every net of a netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}        # net -> (instance, pin) or ("port", name)
        self.loads = {}         # net -> [(instance, pin)]
        for name, port_direction in netlist.ports.items():
            net = netlist.net_of(name)
            if port_direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if cells.directions[master][pin] == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {(name, pin)}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return {name for name, (master, pins) in self.netlist.instances.items()
                if self.cells.is_sequential(master) and master not in self.cells.block}


def leaf_key(graph, net):
    """What a net is when it comes straight from a register, a macro, a port or a constant."""
    if net.startswith("1'b"):
        return ("constant", net)
    driver = graph.driver.get(net)
    if driver is None:
        return ("undriven", net)
    name, pin = driver
    if name == "port":
        return ("port", pin)
    master = graph.netlist.instances[name][0]
    if graph.cells.is_sequential(master):
        return ("macro" if master in graph.cells.block else "register", name, pin)
    return None


class Simulation:
    """Bit-parallel values of every net for drawn values of the register outputs, macro outputs and
    input ports. Two netlists simulated with the same seed and width see the same values at the same
    leaves, so nets of equal function carry equal words."""

    def __init__(self, graph, width, seed):
        self.graph = graph
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.values = {}
        self.compiled = {}
        self.run()

    def leaf_value(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1'b1" else 0
        if key[0] == "undriven":
            raise NetlistError(f"net {key[1]} has no driver")
        digest = hashlib.sha256(repr((self.seed,) + key).encode()).digest()
        draw = random.Random(digest)
        words = [draw.getrandbits(self.width) for _ in range(3)]
        # Later rounds lean each leaf towards 0 or 1, so that wide ANDs and ORs also toggle.
        if self.seed == 0:
            return words[0]
        if draw.random() < 0.5:
            return words[0] & words[1] & words[2]
        return words[0] | words[1] | words[2]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.graph.cells.functions.get(master, {}).get(pin)
            if text is None or not re.fullmatch(r"[A-Za-z0-9_ ()!*+]+", text):
                raise NetlistError(f"no usable function for {master}/{pin}: {text!r}")
            if text.strip() in ("0", "1"):
                constant = self.mask if text.strip() == "1" else 0
                self.compiled[key] = lambda v: constant
                return self.compiled[key]
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"v[{match.group()!r}]", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = eval(f"lambda v: ({expression})")
        return self.compiled[key]

    def run(self):
        graph = self.graph
        cells = graph.cells
        waiting = {}
        readers = {}
        ready = []
        for name, (master, pins) in graph.netlist.instances.items():
            if cells.is_sequential(master) or cells.is_physical(master):
                continue
            inputs = [net for pin, net in pins.items() if cells.directions[master][pin] != "OUTPUT"]
            waiting[name] = 0
            for net in inputs:
                if net.startswith("1'b") or leaf_key(graph, net) is not None:
                    self.values.setdefault(net, self.leaf_value(leaf_key(graph, net)))
                else:
                    waiting[name] += 1
                    readers.setdefault(net, []).append(name)
            if not waiting[name]:
                ready.append(name)
        for net in list(graph.loads):
            key = leaf_key(graph, net)
            if key is not None and key[0] != "undriven":
                self.values.setdefault(net, self.leaf_value(key))
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = graph.netlist.instances[name]
            inputs = {pin: self.values[net] for pin, net in pins.items() if cells.directions[master][pin] != "OUTPUT"}
            for pin in cells.outputs(master):
                if pin in pins:
                    net = pins[pin]
                    try:
                        self.values[net] = self.function(master, pin)(inputs) & self.mask
                    except KeyError as error:
                        raise NetlistError(f"input {name}/{error.args[0]} is open") from None
                    for reader in readers.get(net, ()):
                        waiting[reader] -= 1
                        if not waiting[reader]:
                            ready.append(reader)
        if done != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count)
            raise NetlistError(f"{len(stuck)} gates wait on a loop or an undriven net, such as {stuck[0]}")

    def value(self, net):
        if net.startswith("1'b"):
            return self.mask if net == "1'b1" else 0
        return self.values.get(net)


def cone(graph, net):
    """The gates behind a net in the order of evaluation, and the leaves they start from."""
    order = []
    leaves = set()
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        key = leaf_key(graph, current)
        if key is not None:
            leaves.add(current)
            continue
        name = graph.driver[current][0]
        if expanded:
            if name not in seen:
                seen.add(name)
                order.append(name)
            continue
        if name in seen:
            continue
        stack.append((current, True))
        master, pins = graph.netlist.instances[name]
        for pin, input_net in sorted(pins.items()):
            if graph.cells.directions[master][pin] != "OUTPUT":
                stack.append((input_net, False))
    return order, leaves


def truth_table(simulation, net, leaf_keys):
    """The function of a net over every value of the given leaves, one bit for each, as a word."""
    graph = simulation.graph
    gates, leaves = cone(graph, net)
    count = len(leaf_keys)
    size = 1 << count
    full = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(leaf_keys):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        word = 0
        for start in range(0, size, 2 * block):
            word |= unit << start
        patterns[key] = word
    values = {}
    for leaf in leaves:
        key = leaf_key(graph, leaf)
        if key[0] == "constant":
            values[leaf] = full if key[1] == "1'b1" else 0
        elif key not in patterns:
            raise NetlistError(f"leaf {key} is not among the leaves given")
        else:
            values[leaf] = patterns[key]
    for name in gates:
        master, pins = graph.netlist.instances[name]
        inputs = {pin: values[input_net] for pin, input_net in pins.items()
                  if graph.cells.directions[master][pin] != "OUTPUT"}
        for pin in graph.cells.outputs(master):
            if pin in pins:
                values[pins[pin]] = simulation.function(master, pin)(inputs) & full
    return values[net]


def miter_clauses(simulations, nets):
    """CNF of two cones, with their leaves shared by name, that is satisfiable where they differ."""
    variables = {}

    def variable(key):
        if key not in variables:
            variables[key] = len(variables) + 1
        return variables[key]

    clauses = []
    outputs = []
    for side, (simulation, net) in enumerate(zip(simulations, nets)):
        graph = simulation.graph
        gates, leaves = cone(graph, net)
        for leaf in leaves:
            key = leaf_key(graph, leaf)
            if key[0] == "constant":
                clauses.append([variable(key) if key[1] == "1'b1" else -variable(key)])

        def literal(input_net):
            key = leaf_key(graph, input_net)
            return variable(key if key is not None else (side, input_net))

        for name in gates:
            master, pins = graph.netlist.instances[name]
            inputs = sorted(pin for pin in pins if graph.cells.directions[master][pin] != "OUTPUT")
            size = 1 << len(inputs)
            patterns = {}
            for index, pin in enumerate(inputs):
                patterns[pin] = sum(1 << row for row in range(size) if row >> index & 1)
            for pin in graph.cells.outputs(master):
                if pin not in pins:
                    continue
                table = simulation.function(master, pin)(patterns) & ((1 << size) - 1)
                output = variable((side, pins[pin]))
                for row in range(size):
                    clause = [-literal(pins[input_pin]) if row >> index & 1 else literal(pins[input_pin])
                              for index, input_pin in enumerate(inputs)]
                    clause.append(output if table >> row & 1 else -output)
                    clauses.append(clause)
        outputs.append(literal(net))
    first, second = outputs
    clauses += [[first, second], [-first, -second]]
    return len(variables), clauses
