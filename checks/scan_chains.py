#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SHIFT_CELL = re.compile(r"^(BUF|HB\d|INV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")


class ChainError(Exception):
    pass


# NETLIST READING

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # name -> (direction, msb, lsb)
        self.port_order = []
        self.instances = {}              # name -> (master, {pin: [net, ...]})
        self.aliases = {}                # assign target -> source
        self.vectors = {}                # name -> (msb, lsb) of ports and wires


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def net_name(module, items, position):
    """One net reference at items[position]: NAME, NAME[bit] or NAME[msb:lsb]. Returns bit names and the next position."""
    name = items[position].lstrip("\\")
    position += 1
    if position < len(items) and items[position] == "[":
        msb = int(items[position + 1])
        if items[position + 2] == ":":
            lsb = int(items[position + 3])
            return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)], position + 5
        return [f"{name}[{msb}]"], position + 3
    if name in module.vectors:
        return [f"{name}[{bit}]" for bit in bit_range(*module.vectors[name])], position
    return [name], position


def expression(module, items, position):
    """A connection: a net, a constant or a concatenation, as a list of bits, most significant first."""
    if items[position] == "{":
        bits = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            more, position = expression(module, items, position)
            bits.extend(more)
        return bits, position + 1
    if "'" in items[position]:
        width = int(items[position].split("'")[0])
        return ["const"] * width, position + 1
    return net_name(module, items, position)


def read_netlist(path):
    if not os.path.isfile(path):
        raise ChainError(f"no netlist {path}")
    with open(path) as stream:
        items = tokens(stream.read())
    modules = {}
    position = 0
    module = None
    while position < len(items):
        word = items[position]
        if word == "module":
            module = Module(items[position + 1].lstrip("\\"))
            modules[module.name] = module
            position = items.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise ChainError(f"{path}: unexpected '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            end = items.index(";", position)
            statement = items[position + 1:end]
            msb = lsb = None
            if statement and statement[0] == "[":
                msb, lsb = int(statement[1]), int(statement[3])
                statement = statement[5:]
            for name in (name.lstrip("\\") for name in statement if name != ","):
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if word != "wire":
                    module.ports[name] = (word, msb, lsb)
                    module.port_order.append(name)
            position = end + 1
        elif word == "assign":
            target, after = expression(module, items, position + 1)
            if items[after] != "=":
                raise ChainError(f"{path}: cannot read the assign at token {position}")
            source, after = expression(module, items, after + 1)
            if items[after] != ";" or len(target) != len(source):
                raise ChainError(f"{path}: cannot read the assign to {target[0]}")
            module.aliases.update(zip(target, source))
            position = after + 1
        else:
            master = word
            name = items[position + 1].lstrip("\\")
            if items[position + 2] != "(":
                raise ChainError(f"{path}: cannot read the instance {name} of {master}")
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != "." or items[position + 2] != "(":
                    raise ChainError(f"{path}: cannot read a pin of {name}")
                pin = items[position + 1]
                if items[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                bits, position = expression(module, items, position + 3)
                if items[position] != ")":
                    raise ChainError(f"{path}: cannot read pin {pin} of {name}")
                pins[pin] = bits
                position += 1
            if items[position + 1] != ";":
                raise ChainError(f"{path}: no ';' after the instance {name}")
            module.instances[name] = (master, pins)
            position += 2
    return modules


def read_lef_directions(paths):
    """{master: {pin: direction}} from the MACRO and PIN blocks of LEF files."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


# CONNECTIVITY

class Level:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.loads = {}                  # net -> [(instance, pin)]
        self.driver = {}                 # net -> (instance, pin)
        self.outputs = {}                # net -> [port bit]
        self.pins = {}                   # instance -> {pin or pin[bit]: net}
        self.masters = {}
        self.blocks = blocks

        def resolve(net):
            seen = set()
            while net in module.aliases and net not in seen:
                seen.add(net)
                net = module.aliases[net]
            return net

        for port, (direction, msb, lsb) in module.ports.items():
            if direction != "output":
                continue
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                self.outputs.setdefault(resolve(bit), []).append(bit)

        for name, (master, pins) in module.instances.items():
            self.masters[name] = master
            known = directions.get(master)
            if known is None and master in blocks:
                known = blocks[master].directions
            if known is None:
                raise ChainError(f"no pin directions for {master} (instance {name})")
            self.pins[name] = {}
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if net == "const":
                        continue
                    net = resolve(net)
                    self.pins[name][key] = net
                    direction = known.get(pin, known.get(key))
                    if direction is None:
                        raise ChainError(f"{master} has no pin {pin} (instance {name})")
                    if direction == "output":
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        self.resolve = resolve

    def is_scan_flop(self, name):
        return self.masters[name].startswith("SDF")

    def clock_root(self, net):
        for _ in range(64):
            if net in self.module.ports:
                return net
            source = self.driver.get(net)
            if source is None:
                return "?"
            instance, _ = source
            inputs = self.pins[instance]
            net = inputs.get("CLK", inputs.get("A"))
            if net is None:
                return "?"
        return "?"


class Block:
    """A linked partition: its chains and its pin directions, seen from the level above."""
    def __init__(self, name, chains, module):
        self.name = name
        self.chains = {chain["bit"]: chain for chain in chains}
        self.directions = {}
        for port, (direction, msb, lsb) in module.ports.items():
            self.directions[port] = direction
            if msb is not None:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.directions[f"{port}[{bit}]"] = direction


# TRACING

def next_stages(level, net):
    """Scan inputs reached from a net through buffers and inverters, with the inverters on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in level.outputs.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, None, inverters))
        for instance, pin in level.loads.get(net, []):
            master = level.masters[instance]
            if pin == "SI" and level.is_scan_flop(instance):
                found.append(("flop", instance, pin, inverters))
            elif master in level.blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inverters))
            elif SHIFT_CELL.match(master) and pin == "A":
                output = level.pins[instance].get("Y")
                if output is not None:
                    pending.append((output, inverters + master.startswith("INV")))
    return found


def trace(level, bit):
    start = f"scan_in[{bit}]"
    if start not in level.module.ports and "scan_in" not in level.module.ports:
        raise ChainError(f"chain {bit}: the level has no port {start}")
    net = level.resolve(start)
    length = 0
    inverted = 0
    inverters = 0
    flops = []
    clocks = set()
    visited = set()
    where = start
    while True:
        stages = next_stages(level, net)
        if not stages:
            raise ChainError(f"chain {bit}: broken after {where}, since net {net} reaches no scan input or scan output")
        if len(stages) > 1:
            names = ", ".join(stage[1] for stage in stages[:4])
            raise ChainError(f"chain {bit}: forks after {where} into {names}")
        kind, instance, pin, path_inverters = stages[0]
        inverters += path_inverters
        inverted ^= path_inverters % 2
        if kind == "port":
            if instance != f"scan_out[{bit}]":
                raise ChainError(f"chain {bit}: ends at {instance}")
            break
        if instance in visited:
            raise ChainError(f"chain {bit}: loops back to {instance}")
        visited.add(instance)
        if kind == "flop":
            length += 1
            flops.append(instance)
            pins = level.pins[instance]
            clocks.add(level.clock_root(pins.get("CLK", "?")))
            if "QN" in pins:
                inverted ^= 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise ChainError(f"chain {bit}: {instance} drives nothing from its output")
        else:
            inner = int(pin[len("scan_in["):-1])
            block = level.blocks[level.masters[instance]]
            if inner not in block.chains:
                raise ChainError(f"chain {bit}: {instance} has no traced chain {inner}")
            chain = block.chains[inner]
            length += chain["length"]
            inverters += chain["inverters"]
            inverted ^= chain["inverted"]
            clocks.add(level.clock_root(level.pins[instance].get(chain["clock"], "?")))
            net = level.pins[instance].get(f"scan_out[{inner}]")
            if net is None:
                raise ChainError(f"chain {bit}: scan_out[{inner}] of {instance} is not connected")
        where = instance
    return {"bit": bit, "length": length, "inverted": inverted, "inverters": inverters,
            "clock": ",".join(sorted(clocks)) or "-", "flops": flops}


def scan_bits(module):
    if "scan_in" not in module.ports:
        raise ChainError(f"{module.name} has no scan_in port")
    _, msb, lsb = module.ports["scan_in"]
    if msb is None:
        return [0]
    return list(range(min(msb, lsb), max(msb, lsb) + 1))


def trace_level(path, top, directions, blocks):
    modules = read_netlist(path)
    if top not in modules:
        raise ChainError(f"{path} holds no module {top}")
    level = Level(modules[top], directions, blocks)
    chains = [trace(level, bit) for bit in scan_bits(level.module)]
    chained = {flop for chain in chains for flop in chain["flops"]}
    loose = sorted(name for name in level.masters if level.is_scan_flop(name) and name not in chained)
    if loose:
        raise ChainError(f"{len(loose)} scan flip-flops of {top} are on no chain, first {', '.join(loose[:3])}")
    return modules[top], chains


# SIMULATION FILES

def describe(chain):
    return (f"chain {chain['bit']} clock {chain['clock']} length {chain['length']} "
            f"inverters {chain['inverters']} inverted {chain['inverted']}")


def write_package(path, chains, width):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inverted"]) for chain in chains)
    bits = ", ".join(str(chain["bit"]) for chain in chains)
    with open(path, "w") as stream:
        stream.write("package scan_chain_pkg;\n")
        stream.write(f"  localparam int WIDTH = {width};\n")
        stream.write(f"  localparam int CHAINS = {len(chains)};\n")
        stream.write(f"  localparam int BIT [CHAINS] = '{{{bits}}};\n")
        stream.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
        stream.write("endpackage\n")


def write_harness(path, module, clocks, width):
    """Every clock port runs from the bench's shift clock, and every other input is held at 0."""
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as stream:
        stream.write("module scan_harness (\n")
        stream.write("  input  logic shift_clock,\n  input  logic scan_en,\n")
        stream.write(f"  input  logic [{width - 1}:0] scan_in,\n  output wire  [{width - 1}:0] scan_out\n);\n\n")
        stream.write(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


def write_sim_netlist(source, target):
    """The Vt flavours differ only in their Liberty, so every cell is simulated by the RVT model of its function."""
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(VT_SUFFIX.sub("_ASAP7_75t_R", text))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift simulation's inputs.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files or patterns that give the cells' pin directions")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a partition to link under the level")
    parser.add_argument("--out", required=True, help="folder for the chain table and the simulation files")
    arguments = parser.parse_args()

    lefs = sorted({path for pattern in arguments.lef for path in glob.glob(os.path.expandvars(pattern))})
    try:
        if not lefs:
            raise ChainError("no LEF file found for the pin directions")
        directions = read_lef_directions(lefs)
        os.makedirs(arguments.out, exist_ok=True)
        blocks = {}
        netlists = [(arguments.netlist, os.path.join(arguments.out, "netlist.v"))]
        report = []
        for entry in arguments.block:
            name, path = entry.split("=", 1)
            module, chains = trace_level(path, name, directions, {})
            blocks[name] = Block(name, chains, module)
            netlists.append((path, os.path.join(arguments.out, f"{name}.v")))
            for chain in chains:
                report.append(f"block {name} {describe(chain)}")
        module, chains = trace_level(arguments.netlist, arguments.top, directions, blocks)
    except (ChainError, OSError, ValueError, IndexError) as error:
        print(f"SCAN TRACE FAIL {error}")
        return 1

    for chain in chains:
        report.append(describe(chain))
    with open(os.path.join(arguments.out, "chains.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))

    width = len(scan_bits(module))
    clocks = {clock for chain in chains for clock in chain["clock"].split(",")} & set(module.ports)
    if not clocks:
        print("SCAN TRACE FAIL no chain is clocked from a port of the level")
        return 1
    write_package(os.path.join(arguments.out, "scan_chain_pkg.sv"), chains, width)
    write_harness(os.path.join(arguments.out, "scan_harness.sv"), module, clocks, width)
    for source, target in netlists:
        write_sim_netlist(source, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
