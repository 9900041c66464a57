#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
import zlib
from collections import defaultdict, deque

import numpy

RANDOM_PATTERNS = 32768
WORD_PATTERNS = 32768
PATTERNS = RANDOM_PATTERNS + WORD_PATTERNS
MASK = (1 << PATTERNS) - 1
WORD_BITS = 16                      # versions are 16-bit words
INFORMATIVE = 64                    # fewest ones or zeros for a net to be reused
SCREEN_PATTERNS = 4096               # patterns of the quick trial of a cut


def fail(message):
    print(f"eco trace: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}               # pin: function text
        self.clocks = set()
        self.buses = {}                 # bus: width
        self.state = None               # (variable, inverse, next state)
        self.programs = {}


def parse_function(text):
    """Liberty function to a Python expression over the pin names."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text!r}")
    return expression


def read_liberty(paths, wanted):
    cells = {}
    types = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        skip_depth = None
        current_type = None
        bus = None
        pin = None
        group_name = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    depth = len(stack)
                    if skip_depth is not None:
                        pass
                    elif kind == "cell":
                        if wanted is not None and name not in wanted:
                            skip_depth = depth
                        else:
                            cell = Cell(name)
                            cells[name] = cell
                    elif kind == "type":
                        current_type = name
                        types[name] = 0
                    elif cell is not None and kind == "bus":
                        bus = name
                        pin = None
                    elif cell is not None and kind == "pin":
                        pin = name
                    elif cell is not None and kind in ("ff", "latch"):
                        group_name = (kind, [part.strip() for part in name.split(",")])
                        cell.kind = "ff" if kind == "ff" else "latch"
                        cell.state = [group_name[1][0], group_name[1][1], None]
                else:
                    match = ATTRIBUTE.match(line)
                    if match and skip_depth is None:
                        attribute, value = match.group(1), match.group(2).strip()
                        top = stack[-1] if stack else None
                        if top == "type" and attribute == "bit_width":
                            types[current_type] = int(value)
                        elif cell is None:
                            pass
                        elif top in ("pin", "bus") and attribute == "direction":
                            target = pin if top == "pin" else bus
                            if value == "input":
                                cell.inputs.append(target)
                            elif value == "output":
                                cell.outputs.setdefault(target, None)
                        elif top == "pin" and attribute == "function":
                            cell.outputs[pin] = value
                        elif top in ("pin", "bus") and attribute == "clock" and value == "true":
                            cell.clocks.add(pin if top == "pin" else bus)
                        elif top == "bus" and attribute == "bus_type":
                            cell.buses[bus] = value
                        elif top in ("ff", "latch") and attribute == "next_state":
                            cell.state[2] = value
                        elif top == "cell" and attribute == "clock_gating_integrated_cell":
                            cell.kind = "icg"
                closing = line.count("}")
                for _ in range(closing):
                    if not stack:
                        break
                    kind = stack.pop()
                    depth = len(stack) + 1
                    if skip_depth is not None:
                        if depth == skip_depth:
                            skip_depth = None
                        continue
                    if kind == "cell":
                        cell = None
                    elif kind == "bus":
                        bus = None
                    elif kind == "pin":
                        pin = None
    for cell in cells.values():
        cell.buses = {name: types.get(kind, 0) for name, kind in cell.buses.items()}
        if cell.kind == "comb" and any(function is None for function in cell.outputs.values()):
            cell.kind = "block"
        if cell.kind == "comb":
            for output, function in cell.outputs.items():
                body = parse_function(function)
                cell.programs[output] = eval(f"lambda M, v: {body}")
    return cells


POLARITY = {}


def register_polarity(cell, output):
    """True when the output equals the data captured at D (scan enable low)."""
    if (cell.name, output) in POLARITY:
        return POLARITY[cell.name, output]
    variable, inverse, next_state = cell.state
    program = eval(f"lambda M, v: {parse_function(next_state)}")
    values = {"SE": 0, "SI": 0}
    values["D"] = 1
    high = program(1, values) & 1
    values["D"] = 0
    low = program(1, values) & 1
    follows = high == 1 and low == 0
    function = cell.outputs[output]
    if function not in (variable, inverse):
        raise ValueError(f"{cell.name}/{output}: function {function} is not its state")
    POLARITY[cell.name, output] = follows if function == variable else not follows
    return POLARITY[cell.name, output]


# VERILOG

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}                 # bit: direction
        self.port_order = []
        self.ranges = {}
        self.instances = {}             # name: [master, {pin: net}]
        self.assigns = []               # (left net, right net)


def read_verilog(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    found = False

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def constant(token):
        digits = token.split("'")[1][1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()]
        width = int(token.split("'")[0])
        value = int(digits, base)
        return [f"<const{(value >> bit) & 1}>" for bit in range(width - 1, -1, -1)]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        if token == ")":
            return []
        if "'" in token:
            position += 1
            return constant(token)
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        if name in netlist.ranges:
            first, last = netlist.ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = name_of(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
            active = module == top
            found = found or active
            while tokens[position] != "endmodule":
                token = tokens[position]
                if token in ("input", "output", "inout", "wire"):
                    kind = token
                    position += 1
                    bounds = None
                    if tokens[position] == "[":
                        bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                        position += 5
                    while tokens[position] != ";":
                        if tokens[position] != ",":
                            name = name_of(tokens[position])
                            if active:
                                if bounds:
                                    netlist.ranges[name] = bounds
                                if kind != "wire":
                                    if bounds:
                                        step = -1 if bounds[0] >= bounds[1] else 1
                                        bits = [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
                                    else:
                                        bits = [name]
                                    for bit in bits:
                                        netlist.ports[bit] = kind
                                        netlist.port_order.append(bit)
                        position += 1
                    position += 1
                elif token == "assign":
                    position += 1
                    left = expression()
                    position += 1
                    right = expression()
                    position += 1
                    if active:
                        netlist.assigns.extend(zip(left, right))
                else:
                    master = name_of(token)
                    position += 1
                    if tokens[position] == "#":
                        depth = 0
                        while True:
                            position += 1
                            if tokens[position] == "(":
                                depth += 1
                            elif tokens[position] == ")":
                                depth -= 1
                                if depth == 0:
                                    position += 1
                                    break
                    instance = name_of(tokens[position])
                    position += 2
                    connections = {}
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        pin = tokens[position + 1]
                        position += 3
                        connections[pin] = expression()
                        position += 1
                    position += 2
                    if active:
                        netlist.instances[instance] = [master, connections]
            position += 1
        else:
            position += 1
    if not found:
        fail(f"no module {top} in {path}")
    netlist.name = path
    return netlist


# DESIGN MODEL

class Design:
    """A netlist with its cells' functions, drivers and loads, bit by bit."""

    def __init__(self, netlist, library, held):
        self.library = library
        self.held = held
        self.cells = {}                 # instance: master
        self.pins = {}                  # instance: {pin bit: net}
        self.ports = dict(netlist.ports)
        self.aliases = {}
        for name, (master, connections) in netlist.instances.items():
            if master not in library:
                if connections:
                    fail(f"{netlist.name}: no Liberty cell {master} for {name}")
                continue
            cell = library[master]
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.buses:
                    width = len(bits)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                elif bits:
                    pins[pin] = bits[0]
            self.cells[name] = master
            self.pins[name] = pins
        for left, right in netlist.assigns:
            self.aliases[left] = right
        self.index()

    def pin_direction(self, name, pin):
        cell = self.library[self.cells[name]]
        base = pin.split("[")[0]
        if base in cell.outputs or pin in cell.outputs:
            return "output"
        return "input"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.pin_direction(name, pin) == "output":
                    if net in self.driver and not net.startswith("<const"):
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
            else:
                self.loads[bit].append(("<port>", bit))
        for left, right in self.aliases.items():
            self.driver[left] = ("<alias>", right)
            self.loads[right].append(("<alias>", left))

    def kind(self, name):
        return self.library[self.cells[name]].kind

    def order(self):
        """Combinational cells in topological order."""
        waiting = {}
        ready = deque()
        users = defaultdict(list)
        for name, master in self.cells.items():
            if self.library[master].kind != "comb":
                continue
            inputs = set()
            for pin, net in self.pins[name].items():
                if self.pin_direction(name, pin) == "input":
                    source = self.resolve_driver(net)
                    if source and source[0] in self.cells and self.kind(source[0]) == "comb":
                        inputs.add(source[0])
            waiting[name] = len(inputs)
            for source in inputs:
                users[source].append(name)
            if not inputs:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.popleft()
            ordered.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(waiting):
            fail(f"combinational loop among {len(waiting) - len(ordered)} cells")
        return ordered

    def resolve_driver(self, net):
        seen = 0
        while net in self.driver and self.driver[net][0] == "<alias>":
            net = self.driver[net][1]
            seen += 1
            if seen > 100:
                fail(f"alias loop at {net}")
        return self.driver.get(net)

    def simulate(self, stimulus):
        values = {"<const0>": 0, "<const1>": MASK}
        undriven = 0
        for net, (name, pin) in self.driver.items():
            if name == "<port>":
                values[net] = stimulus.port(pin) if pin not in self.held else (MASK if self.held[pin] else 0)
            elif name in self.cells:
                cell = self.library[self.cells[name]]
                if cell.kind in ("ff", "latch"):
                    value = stimulus.register(name)
                    values[net] = value if register_polarity(cell, pin) else MASK ^ value
                elif cell.kind in ("icg", "block"):
                    values[net] = stimulus.block(name, pin)
        for name in self.order():
            cell = self.library[self.cells[name]]
            inputs = {}
            for pin, net in self.pins[name].items():
                if pin in cell.outputs:
                    continue
                if net not in values:
                    net = self.follow(net)
                    if net not in values:
                        values[net] = stimulus.undriven(net)
                        undriven += 1
                inputs[pin] = values[net]
            for pin in cell.outputs:
                if pin in self.pins[name]:
                    values[self.pins[name][pin]] = cell.programs[pin](MASK, inputs)
        for left in self.aliases:
            values[left] = values.get(self.follow(left), 0)
        self.undriven = undriven
        return values

    def follow(self, net):
        while net in self.driver and self.driver[net][0] == "<alias>":
            net = self.driver[net][1]
        return net

    def end_points(self, skipped):
        """Register data pins, clock gate enables, macro inputs and output ports."""
        points = {}
        for name, master in self.cells.items():
            cell = self.library[master]
            if cell.kind in ("ff", "latch"):
                points[f"{name}/D"] = self.pins[name].get("D")
            elif cell.kind == "icg":
                for pin in ("ENA", "SE"):
                    if pin in self.pins[name]:
                        points[f"{name}/{pin}"] = self.pins[name][pin]
            elif cell.kind == "block":
                for pin, net in self.pins[name].items():
                    if self.pin_direction(name, pin) == "input" and pin not in cell.clocks:
                        points[f"{name}/{pin}"] = net
        for bit, direction in self.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in skipped):
                points[bit] = bit
        return points


# STIMULUS

def group_of(name):
    """Bus name and bit index of a register, port bit or macro pin bit."""
    match = re.match(r"^(.*)\[(\d+)\][^\[\]]*$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


class Stimulus:
    """The same words for the same names in both netlists.

    Half of the patterns are random bits. In the other half every bus takes
    one of four 16-bit words of its pattern (a word, the next one, the word
    half the range away and the one 32,767 on), so that equal and
    neighbouring words meet often, as the compares need."""

    def __init__(self, seed):
        self.seed = seed
        generator = numpy.random.default_rng(seed)
        words = generator.integers(0, 1 << WORD_BITS, WORD_PATTERNS, dtype=numpy.int64)
        self.pool = numpy.stack([words, (words + 1) & 0xFFFF, words ^ 0x8000, (words + 0x7FFF) & 0xFFFF])
        self.groups = {}

    def bits(self, key, group, index):
        random_part = random.Random(zlib.crc32(key.encode()) * 7919 + self.seed).getrandbits(RANDOM_PATTERNS)
        if group not in self.groups:
            generator = numpy.random.default_rng(zlib.crc32(group.encode()) + self.seed * 104729)
            choice = generator.integers(0, 4, WORD_PATTERNS)
            self.groups[group] = self.pool[choice, numpy.arange(WORD_PATTERNS)]
        column = ((self.groups[group] >> (index % WORD_BITS)) & 1).astype(numpy.uint8)
        word_part = int.from_bytes(numpy.packbits(column, bitorder="little").tobytes(), "little")
        return random_part | (word_part << RANDOM_PATTERNS)

    def register(self, name):
        group, index = group_of(name)
        return self.bits("register " + name, "register " + group, index)

    def port(self, bit):
        group, index = group_of(bit)
        return self.bits("port " + bit, "port " + group, index)

    def block(self, name, pin):
        group, index = group_of(pin)
        return self.bits(f"block {name}/{pin}", f"block {name}/{group}", index)

    def undriven(self, net):
        return self.bits("undriven " + net, "undriven " + net, 0)


def informative(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= INFORMATIVE


# TRACING

class Tracer:
    """Cut points: closed nets that take a new net's function.

    A closed net and a new net that reach the same differing end points
    (the new one may reach more) are tried as a pair: the closed net's fanout
    is simulated again with the new function in its place, and the pair
    holds when every end point that it reaches then agrees. Pairs are tried
    from the nets that reach most end points, and from the gate nearest them,
    so that one cut behind the old compare logic takes all of it."""

    def __init__(self, closed, patched, closed_values, patched_values, differing):
        self.closed = closed
        self.patched = patched
        self.cv = closed_values
        self.pv = patched_values
        self.patched_signatures = set(patched_values.values())
        self.closed_by_signature = defaultdict(list)
        for net, value in closed_values.items():
            if not net.startswith("<const"):
                self.closed_by_signature[value].append(net)
        self.points = sorted(differing)
        self.differing = differing
        self.closed_order = closed.order()
        self.closed_position = {name: index for index, name in enumerate(self.closed_order)}
        self.closed_reach = self.reach(closed, self.closed_order, {point: differing[point][0] for point in self.points})
        patched_points = patched.end_points([])
        self.patched_reach = self.reach(patched, patched.order(), {point: patched_points[point] for point in self.points})
        screen = (1 << SCREEN_PATTERNS) - 1
        self.screen = screen
        self.cs = {net: value & screen for net, value in closed_values.items()}
        self.ps = {net: value & screen for net, value in patched_values.items()}

    def matched(self, net):
        return self.cv.get(net) in self.patched_signatures

    def reach(self, design, order, points):
        """For each net, the differing end points in its fanout, as a bit set."""
        reach = defaultdict(int)
        for index, point in enumerate(self.points):
            net = points.get(point)
            if net is not None:
                reach[design.follow(net)] |= 1 << index
        for name in reversed(order):
            cell = design.library[design.cells[name]]
            total = 0
            for pin in cell.outputs:
                net = design.pins[name].get(pin)
                if net is not None:
                    total |= reach.get(net, 0)
            if total:
                for pin, net in design.pins[name].items():
                    if pin not in cell.outputs:
                        reach[design.follow(net)] |= total
        return reach

    def fanout_gates(self, net):
        closed = self.closed
        found = set()
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for name, _ in closed.loads.get(current, []):
                if name in closed.cells and closed.kind(name) == "comb" and name not in found:
                    found.add(name)
                    cell = closed.library[closed.cells[name]]
                    for pin in cell.outputs:
                        if pin in closed.pins[name]:
                            queue.append(closed.pins[name][pin])
        return sorted(found, key=self.closed_position.get)

    def substitute(self, net, value, gates):
        """Screening values of the closed fanout with net carrying value."""
        closed = self.closed
        overlay = {net: value}
        for name in gates:
            cell = closed.library[closed.cells[name]]
            inputs = {}
            for pin, input_net in closed.pins[name].items():
                if pin not in cell.outputs:
                    input_net = closed.follow(input_net)
                    inputs[pin] = overlay[input_net] if input_net in overlay else self.cs.get(input_net, 0)
            for pin in cell.outputs:
                if pin in closed.pins[name]:
                    overlay[closed.pins[name][pin]] = cell.programs[pin](self.screen, inputs)
        return overlay

    def agrees(self, overlay, mask):
        for index, point in enumerate(self.points):
            if mask >> index & 1:
                closed_net, patched_net = self.differing[point]
                closed_net = self.closed.follow(closed_net)
                value = overlay[closed_net] if closed_net in overlay else self.cs[closed_net]
                if value != self.ps[patched_net]:
                    return False
        return True

    def find_cuts(self):
        closed = self.closed
        remaining = (1 << len(self.points)) - 1
        new_by_reach = []
        for net, mask in self.patched_reach.items():
            source = self.patched.resolve_driver(net)
            if mask and source and source[0] in self.patched.cells and self.patched.kind(source[0]) == "comb":
                new_by_reach.append((bin(mask).count("1"), net, mask))
        new_by_reach.sort(key=lambda item: (item[0], -len(self.patched.loads.get(item[1], [])), item[1]))
        candidates = []
        for net, mask in self.closed_reach.items():
            source = closed.resolve_driver(net)
            if mask and not self.matched(net) and source and source[0] in closed.cells \
                    and closed.kind(source[0]) == "comb":
                candidates.append((-bin(mask).count("1"), -self.closed_position[source[0]], net, mask))
        candidates.sort()
        cuts = {}
        tried = 0
        for _, _, net, mask in candidates:
            if not mask & remaining:
                continue
            gates = self.fanout_gates(net)
            seen = set()
            for _, new_net, new_mask in new_by_reach:
                if mask & ~new_mask:
                    continue
                value = self.ps[new_net]
                if value in seen:
                    continue
                seen.add(value)
                tried += 1
                overlay = self.substitute(net, value, gates)
                if self.agrees(overlay, mask):
                    cuts[net] = new_net
                    self.cs.update(overlay)
                    remaining &= ~mask
                    break
            if not remaining:
                break
        self.tried = tried
        left = [point for index, point in enumerate(self.points) if remaining >> index & 1]
        return cuts, left


# PATCH

class Patch:
    def __init__(self, tracer, prefix):
        self.tracer = tracer
        self.prefix = prefix
        self.cells = []                 # (name, master, {pin: net})
        self.nets = []
        self.copies = {}                # new instance: copy name
        self.provided = {}              # new net: closed or created net
        self.detach = []                # (instance, pin)
        self.attach = []                # (instance, pin, net)
        self.removed = []
        self.excluded = set()

    def name(self, kind):
        return f"{self.prefix}{kind}_{len(self.cells) + len(self.nets)}"

    def reuse(self, new_net):
        value = self.tracer.pv[new_net]
        if not informative(value):
            return None
        choices = [net for net in self.tracer.closed_by_signature.get(value, []) if net not in self.excluded]
        if not choices:
            return None
        closed = self.tracer.closed

        def depth(net):
            steps = 0
            source = closed.resolve_driver(net)
            while source and source[0] in closed.cells and closed.kind(source[0]) == "comb" and steps < 50:
                cell = closed.library[closed.cells[source[0]]]
                inputs = [pin for pin in closed.pins[source[0]] if pin not in cell.outputs]
                if len(inputs) != 1:
                    break
                steps += 1
                source = closed.resolve_driver(closed.pins[source[0]][inputs[0]])
            return steps

        return min(choices, key=lambda net: (depth(net), len(closed.loads.get(net, [])), net))

    def provide(self, new_net, into=None):
        """A net of the patched layout that carries new_net's function.

        With into, the copied gate drives that closed net."""
        if new_net in self.provided:
            return self.provided[new_net]
        patched = self.tracer.patched
        if into is None:
            existing = self.reuse(new_net)
            if existing is not None:
                self.provided[new_net] = existing
                return existing
        if new_net.startswith("<const"):
            fail(f"a constant ({new_net}) would need a tie cell")
        source = patched.resolve_driver(new_net)
        if source is None or source[0] not in patched.cells or patched.kind(source[0]) != "comb":
            fail(f"net {new_net} of the new netlist has no equal in the closed one and no gate to copy")
        name, pin = source
        copy = self.copies.get(name)
        if copy is None:
            copy = self.name("cell")
            self.copies[name] = copy
            cell = patched.library[patched.cells[name]]
            connections = {}
            self.cells.append((copy, patched.cells[name], connections))
            for input_pin, input_net in patched.pins[name].items():
                if input_pin not in cell.outputs:
                    connections[input_pin] = self.provide(input_net)
        connections = next(entry[2] for entry in self.cells if entry[0] == copy)
        if into is not None:
            connections[pin] = into
        else:
            net = self.name("net")
            self.nets.append(net)
            connections[pin] = net
        self.provided[new_net] = connections[pin]
        return connections[pin]


def apply(design, patch):
    """The closed design with the patch's edits, as a new design model."""
    edited = Design.__new__(Design)
    edited.library = design.library
    edited.held = design.held
    edited.ports = dict(design.ports)
    edited.aliases = dict(design.aliases)
    edited.cells = dict(design.cells)
    edited.pins = {name: dict(pins) for name, pins in design.pins.items()}
    for name, pin in patch.detach:
        edited.pins[name].pop(pin, None)
    for name, master, connections in patch.cells:
        edited.cells[name] = master
        edited.pins[name] = dict(connections)
    for name, pin, net in patch.attach:
        edited.pins[name][pin] = net
    for name in patch.removed:
        edited.cells.pop(name)
        edited.pins.pop(name)
    edited.index()
    return edited


def sweep(design, patch, keep):
    """Closed cells whose outputs no longer reach a load."""
    edited = apply(design, patch)
    removed = []
    while True:
        found = []
        for name, master in edited.cells.items():
            cell = edited.library[master]
            if cell.kind != "comb" or name.startswith(patch.prefix):
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in keep):
                continue
            outputs = [net for pin, net in edited.pins[name].items() if pin in cell.outputs]
            if all(not edited.loads.get(net) for net in outputs):
                before = any(design.loads.get(design.pins[name][pin]) for pin in cell.outputs
                             if pin in design.pins.get(name, {}))
                if before:
                    found.append(name)
        if not found:
            break
        for name in found:
            edited.cells.pop(name)
            edited.pins.pop(name)
        edited.index()
        removed.extend(found)
    return removed


def main():
    parser = argparse.ArgumentParser(description="Traces a change of RTL into the netlist of a routed layout.")
    parser.add_argument("--closed", required=True, help="netlist of the closed layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--skip", nargs="*", default=[], help="output ports not compared")
    parser.add_argument("--keep", nargs="*", default=[], help="closed cells never removed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True, help="edits for the layout session")
    parser.add_argument("--report", required=True, help="figures and lists, as JSON")
    arguments = parser.parse_args()

    closed_netlist = read_verilog(arguments.closed, arguments.top)
    patched_netlist = read_verilog(arguments.patched, arguments.top)
    masters = {master for netlist in (closed_netlist, patched_netlist) for master, _ in netlist.instances.values()}
    library = read_liberty(arguments.liberty, masters)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    closed = Design(closed_netlist, library, held)
    patched = Design(patched_netlist, library, held)

    # SIMULATION
    stimulus = Stimulus(arguments.seed)
    closed_values = closed.simulate(stimulus)
    patched_values = patched.simulate(stimulus)
    closed_points = closed.end_points(arguments.skip)
    patched_points = patched.end_points(arguments.skip)
    common = sorted(set(closed_points) & set(patched_points))
    only_patched = sorted(set(patched_points) - set(closed_points))
    if only_patched:
        fail(f"{len(only_patched)} end points of the new netlist are not in the closed one, first {only_patched[0]}")
    differing = {}
    for point in common:
        closed_net, patched_net = closed_points[point], patched_points[point]
        if closed_net is None or patched_net is None:
            continue
        if closed_values[closed.follow(closed_net)] != patched_values[patched.follow(patched_net)]:
            differing[point] = (closed_net, patched.follow(patched_net))
    print(f"eco trace: {len(closed.cells)} closed cells, {len(patched.cells)} new cells, "
          f"{len(common)} common end points, {len(differing)} differ")
    if not differing:
        fail("no end point differs: the closed layout already holds the change")

    # CUT POINTS
    tracer = Tracer(closed, patched, closed_values, patched_values, differing)
    cuts, left = tracer.find_cuts()
    print(f"eco trace: {len(cuts)} cut points after {tracer.tried} trials, {len(left)} end points left to their own cones")
    moves = {}
    for point in left:
        closed_net, new_net = differing[point]
        source = closed.resolve_driver(closed_net)
        if len(closed.loads.get(closed_net, [])) == 1 and source and source[0] in closed.cells:
            cuts[closed_net] = new_net
        else:
            moves[point] = new_net

    # PATCH
    patch = Patch(tracer, arguments.prefix)
    patch.excluded = set(cuts)
    for load in moves:
        name = load.rsplit("/", 1)[0]
        if name in closed.cells:
            cell = library[closed.cells[name]]
            patch.excluded.update(closed.pins[name][pin] for pin in cell.outputs if pin in closed.pins[name])
    reach = deque(patch.excluded)
    while reach:
        net = reach.popleft()
        for name, pin in closed.loads.get(net, []):
            if name in closed.cells and closed.kind(name) == "comb":
                cell = library[closed.cells[name]]
                for output in cell.outputs:
                    output_net = closed.pins[name].get(output)
                    if output_net and output_net not in patch.excluded:
                        patch.excluded.add(output_net)
                        reach.append(output_net)
    for net, new_net in sorted(cuts.items()):
        existing = patch.provided.get(new_net) or patch.reuse(new_net)
        if existing is not None and existing != net and not closed.ports.get(net):
            for name, pin in closed.loads.get(net, []):
                patch.detach.append((name, pin))
                patch.attach.append((name, pin, existing))
            continue
        if new_net in patch.provided:
            fail(f"port net {net} needs a function that another net already carries")
        patch.detach.append(closed.resolve_driver(net))
        patch.provide(new_net, into=net)
    for load, new_net in sorted(moves.items()):
        name, pin = load.rsplit("/", 1) if "/" in load else ("<port>", load)
        if name == "<port>":
            fail(f"output port {load} would need a new driver")
        net = patch.provide(new_net)
        patch.detach.append((name, pin))
        patch.attach.append((name, pin, net))
    patch.removed = sweep(closed, patch, arguments.keep)

    # CHECK BY SIMULATION
    # Every common end point, on all patterns and on a second set of them.
    edited = apply(closed, patch)
    mismatches = []
    for seed in (arguments.seed, arguments.seed + 1):
        check = Stimulus(seed)
        edited_values = edited.simulate(check)
        reference = patched_values if seed == arguments.seed else patched.simulate(check)
        edited_points = edited.end_points(arguments.skip)
        for point in common:
            net = edited_points.get(point)
            if net is None or patched_points[point] is None:
                continue
            if edited_values[edited.follow(net)] != reference[patched.follow(patched_points[point])]:
                mismatches.append(point)
    if mismatches:
        fail(f"{len(set(mismatches))} end points still differ after the patch, first {mismatches[0]}")

    # OUTPUT
    touched = set()
    with open(arguments.patch, "w") as handle:
        handle.write(f"# generated by eco_trace.py from {arguments.closed} and {arguments.patched}\n")
        for net in patch.nets:
            handle.write(f"net {net}\n")
            touched.add(net)
        for name, master, connections in patch.cells:
            handle.write(f"cell {name} {master}\n")
        for name, pin in patch.detach:
            handle.write(f"detach {{{name}}} {pin}\n")
            touched.add(closed.pins[name][pin])
        for name, master, connections in patch.cells:
            for pin, net in sorted(connections.items()):
                handle.write(f"attach {name} {pin} {{{net}}}\n")
                touched.add(net)
        for name, pin, net in patch.attach:
            handle.write(f"attach {{{name}}} {pin} {{{net}}}\n")
            touched.add(net)
        for name in patch.removed:
            handle.write(f"remove {{{name}}}\n")
            for pin, net in closed.pins[name].items():
                touched.add(net)

    added_masters = defaultdict(int)
    for _, master, _ in patch.cells:
        added_masters[master] += 1
    report = {
        "closed_cells": len(closed.cells),
        "patched_cells": len(patched.cells),
        "end_points": len(common),
        "end_points_differing": len(differing),
        "differing": sorted(differing),
        "cut_points": {net: cuts[net] for net in sorted(cuts)},
        "pins_moved": sorted(moves),
        "cells_added": len(patch.cells),
        "added_masters": dict(sorted(added_masters.items())),
        "cells_removed": len(patch.removed),
        "removed": sorted(patch.removed),
        "removed_masters": dict(sorted(_count(closed.cells[name] for name in patch.removed).items())),
        "nets_touched": len(touched),
        "undriven_nets": closed.undriven + patched.undriven,
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco trace: {len(differing)} end points differ; {len(cuts)} nets driven anew, {len(moves)} pins moved; "
          f"{len(patch.cells)} cells added, {len(patch.removed)} removed; simulation agrees on {len(common)} end points")


def _count(items):
    counts = defaultdict(int)
    for item in items:
        counts[item] += 1
    return counts


if __name__ == "__main__":
    main()
