#!/usr/bin/env python3
# ============================================================================
# scan_trace.py: scan chain lengths and polarity from netlists
# ============================================================================

import argparse
import functools
import re
import sys
from pathlib import Path

FLOP         = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
STAGE        = re.compile(r"^DFFHQN\w*_ASAP7_75t_\w+$")
BUFFER       = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER     = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SLICE        = "rsm_slice"
SLICE_CHAINS = 3
TOP_CHAINS   = 16

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)


class TraceError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

# Reads the structural Verilog that OpenROAD writes: port and wire
# declarations, cell instances with named pins, and plain assigns.
class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.nets = set()
        self.directions = {}
        self.instances = {}
        self.aliases = []


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: cannot read '{skipped.strip()[:40]}'")
        position = match.end()
        yield match.lastgroup, match.group()
    if text[position:].strip():
        raise TraceError(f"{path}: cannot read the end of the file")


@functools.lru_cache(maxsize=None)
def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TraceError(f"cannot read netlist {path}: {error.strerror}")
    stream = list(tokens(text, path))
    modules = {}
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(stream) and stream[index][1] != ";":
            index += 1
        if index == len(stream):
            raise TraceError(f"{path}: statement without ';'")
        index += 1
        return [value for _, value in stream[start:index - 1]]

    while index < len(stream):
        words = statement()
        if words[0] != "module":
            raise TraceError(f"{path}: '{' '.join(words[:3])}' outside a module")
        module = Module(words[1])
        modules[module.name] = module
        while True:
            words = statement() if stream[index][1] != "endmodule" else None
            if words is None:
                index += 1
                break
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                read_declaration(module, words)
            elif keyword == "assign":
                if words.count("=") != 1:
                    raise TraceError(f"{path}: cannot read '{' '.join(words)}'")
                equals = words.index("=")
                module.aliases.append((words[1:equals], words[equals + 1:]))
            else:
                read_instance(module, words, path)
    return modules


def read_declaration(module, words):
    keyword, rest = words[0], words[1:]
    bits = None
    if rest and rest[0] == "[":
        msb, lsb = int(rest[1]), int(rest[3])
        bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        module.nets.add(name)
        if bits is not None:
            module.ranges[name] = bits
        if keyword != "wire":
            module.directions[name] = keyword


def read_instance(module, words, path):
    cell, name = words[0], words[1]
    if words[2] != "(" or words[-1] != ")":
        raise TraceError(f"{path}: cannot read instance '{' '.join(words[:4])}'")
    pins = {}
    body = words[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise TraceError(f"{path}: cannot read pins of {name}")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = body[position + 3:end]
        position = end + 1
    module.instances[name] = (cell, pins)


# Bit names of a connection, most significant first
def connection_bits(module, words):
    if not words:
        return []
    if words[0] == "{":
        bits = []
        for part in split_concatenation(words[1:-1]):
            bits.extend(connection_bits(module, part))
        return bits
    if len(words) == 4 and words[1] == "[":
        return [f"{words[0]}[{words[2]}]"]
    if len(words) == 1:
        word = words[0]
        if word[0].isdigit():
            return [f"constant:{word}"]
        if word in module.ranges:
            return [f"{word}[{bit}]" for bit in module.ranges[word]]
        return [word]
    raise TraceError(f"cannot read connection '{' '.join(words)}' in {module.name}")


def split_concatenation(words):
    parts, part, depth = [], [], 0
    for word in words:
        if word == "," and depth == 0:
            parts.append(part)
            part = []
            continue
        depth += word == "{"
        depth -= word == "}"
        part.append(word)
    parts.append(part)
    return parts


# ============================================================================
# Connectivity
# ============================================================================

def chain_output(cell):
    if FLOP.match(cell) or STAGE.match(cell):
        return "QN"
    if BUFFER.match(cell) or INVERTER.match(cell):
        return "Y"
    return None


class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.loads = {}
        self.outputs = {}
        self.flops = {}
        aliases = {}

        def root(net):
            while net in aliases:
                net = aliases[net]
            return net

        for left, right in module.aliases:
            left_bits = connection_bits(module, left)
            right_bits = connection_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise TraceError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for bit, source in zip(left_bits, right_bits):
                if root(bit) != root(source):
                    aliases[root(bit)] = root(source)
        self.root = root

        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, words in pins.items():
                bits = connection_bits(module, words)
                if block is not None:
                    self.connect_block(name, cell, block, pin, bits)
                elif len(bits) == 1:
                    net = root(bits[0])
                    self.loads.setdefault(net, []).append((name, cell, pin))
                    if pin == chain_output(cell):
                        self.outputs[(name, pin)] = net
            if FLOP.match(cell):
                self.flops[name] = cell

        self.ports = {}
        for port, direction in module.directions.items():
            for bit in connection_bits(module, [port]):
                self.ports[root(bit)] = (bit, direction)

    def connect_block(self, name, cell, block, pin, bits):
        width = block.ranges.get(pin, [None])
        if len(bits) != len(width):
            raise TraceError(f"{name}: pin {pin} of {cell} has {len(bits)} bits, {len(width)} expected")
        direction = block.directions.get(pin)
        for bit, net in zip(width, bits):
            pin_bit = pin if bit is None else f"{pin}[{bit}]"
            net = self.root(net)
            if direction == "output":
                self.outputs[(name, pin_bit)] = net
            else:
                self.loads.setdefault(net, []).append((name, cell, pin_bit))

    def port_net(self, port):
        for net, (bit, _) in self.ports.items():
            if bit == port:
                return net
        raise TraceError(f"{self.module.name} has no port {port}")

    # Chain ends reached from a net through buffers and inverters, with the
    # number of inverters on the way. A buffer tree that feeds only
    # functional logic or functional ports ends nowhere and is left out.
    def sinks(self, net, chain):
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inverters, buffers = pending.pop()
            if net in seen:
                raise TraceError(f"{self.module.name} chain {chain}: buffer loop at net {net}")
            seen.add(net)
            bit, direction = self.ports.get(net, (None, None))
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, inverters, buffers))
            for name, cell, pin in self.loads.get(net, []):
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverters, buffers))
                elif STAGE.match(cell) and pin == "D":
                    # Plain register that the top puts on a slice chain
                    # beside its west pin
                    found.append(("flop", name, inverters, buffers))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    driven = self.outputs.get((name, "Y"))
                    if driven is not None:
                        pending.append((driven, inverters + bool(INVERTER.match(cell)), buffers + 1))
                elif cell == SLICE and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverters, buffers))
        return found


# ============================================================================
# Chain walk
# ============================================================================

class Chain:
    def __init__(self, index, start, end):
        self.index = index
        self.start = start
        self.end = end
        self.flops = 0
        self.inverters = 0
        self.buffers = 0
        self.through = []
        self.members = []

    @property
    def inverted(self):
        return (self.flops + self.inverters) % 2


def walk(design, index, start, end, slice_chains=None, used_blocks=None):
    chain = Chain(index, start, end)
    net = design.port_net(start)
    visited = set()
    where = f"{design.module.name} chain {index}"
    while True:
        sinks = design.sinks(net, index)
        if not sinks:
            raise TraceError(f"{where}: break after {chain.flops} flops, net {net} reaches no scan input")
        if len(sinks) > 1:
            names = ", ".join(str(sink[1]) for sink in sinks[:4])
            raise TraceError(f"{where}: fork after {chain.flops} flops, net {net} reaches {names}")
        kind, target, inverters, buffers = sinks[0]
        chain.inverters += inverters
        chain.buffers += buffers

        if kind == "port":
            if target != end:
                raise TraceError(f"{where}: ends at {target} after {chain.flops} flops, {end} expected")
            if chain.flops == 0:
                raise TraceError(f"{where}: holds no flop")
            return chain

        if kind == "flop":
            if target in visited:
                raise TraceError(f"{where}: loop at flop {target} after {chain.flops} flops")
            visited.add(target)
            chain.members.append(target)
            chain.flops += 1
            net = design.outputs.get((target, "QN"))
            if net is None:
                raise TraceError(f"{where}: break at flop {target}, QN is open")
            continue

        instance, pin = target
        if slice_chains is None:
            raise TraceError(f"{where}: reaches {instance}/{pin} with no slice netlist")
        part = int(pin[len("scan_in["):-1])
        if (instance, part) in used_blocks:
            raise TraceError(f"{where}: {instance}/{pin} is on another chain")
        used_blocks.add((instance, part))
        inner = slice_chains[part]
        chain.flops += inner.flops
        chain.inverters += inner.inverters
        chain.buffers += inner.buffers
        chain.through.append(f"{instance}/{part}")
        net = design.outputs.get((instance, f"scan_out[{part}]"))
        if net is None:
            raise TraceError(f"{where}: {instance}/scan_out[{part}] is open")


def trace_slice(path):
    modules = read_netlist(path)
    if SLICE not in modules:
        raise TraceError(f"{path} holds no module {SLICE}")
    design = Design(modules[SLICE], {})
    chains = [walk(design, k, f"scan_in[{k}]", f"scan_out[{k}]") for k in range(SLICE_CHAINS)]
    check_cover(design, chains)
    return chains, modules[SLICE]


def trace_top(top_path, slice_path):
    slice_chains, slice_module = trace_slice(slice_path)
    modules = read_netlist(top_path)
    if "rsm_top" not in modules:
        raise TraceError(f"{top_path} holds no module rsm_top")
    design = Design(modules["rsm_top"], {SLICE: slice_module})
    used_blocks = set()
    chains = []
    for k in range(TOP_CHAINS):
        chain = walk(design, k, f"scan_in[{k}]", f"scan_out[{k}]", slice_chains, used_blocks)
        if k < 12:
            expected = [f"u_slice{k // 3}/{k % 3}"]
            if chain.through != expected:
                through = chain.through or "no slice"
                raise TraceError(f"rsm_top chain {k}: runs through {through}, {expected[0]} expected")
        elif chain.through:
            raise TraceError(f"rsm_top chain {k}: runs through {chain.through}, the top's own flops expected")
        chains.append(chain)
    check_cover(design, chains)
    return chains


def check_cover(design, chains):
    stitched = {name for chain in chains for name in chain.members}
    loose = sorted(set(design.flops) - stitched)
    if loose:
        raise TraceError(f"{design.module.name}: {len(loose)} scan flops are on no chain, first {loose[0]}")


# ============================================================================
# Simulation copies
# ============================================================================

# OpenROAD gives a clock driver the name of the net it drives, which Verilator
# rejects, so such instances are renamed in the copies. Cells without pins
# (taps, decaps) have no Liberty function and get empty modules.
INSTANCE_LINE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")


def write_simulation(netlists, folder):
    folder.mkdir(parents=True, exist_ok=True)
    empty = set()
    for level, path in netlists.items():
        modules = read_netlist(path)
        module = None
        renamed = 0
        with open(path) as source, open(folder / f"{level}.v", "w") as copy:
            copy.write(f"// Generated by scripts/scan_trace.py from {path}\n")
            for line in source:
                words = line.split()
                if words[:1] == ["module"]:
                    module = modules[words[1]]
                    clashes = set(module.instances) & module.nets
                match = INSTANCE_LINE.match(line)
                if module is not None and match and match.group(4).strip() in clashes:
                    name = match.group(4).strip()
                    if f"{name}_cell" in module.instances or f"{name}_cell" in module.nets:
                        raise TraceError(f"{level}: cannot rename {name}, {name}_cell is taken")
                    suffix = " " if name.startswith("\\") else ""
                    line = (f"{match.group(1)}{match.group(2)}{match.group(3)}{name}_cell{suffix}"
                            f"{match.group(5)}{line[match.end():]}")
                    renamed += 1
                copy.write(line)
        print(f"{level}: {renamed} instances renamed in the simulation copy")
        for module in modules.values():
            empty.update(cell for cell, pins in module.instances.values() if not pins)
    with open(folder / "empty_cells.v", "w") as stubs:
        stubs.write("// Generated by scripts/scan_trace.py: cells without pins\n")
        for cell in sorted(empty):
            stubs.write(f"module {cell} ();\nendmodule\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through gate-level netlists.")
    parser.add_argument("--slice", required=True, help="rsm_slice netlist")
    parser.add_argument("--top", help="rsm_top netlist, whose slices are the --slice netlist")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--simulation", help="folder for the netlist copies that the testbench reads")
    arguments = parser.parse_args()

    try:
        if arguments.top:
            chains = trace_top(arguments.top, arguments.slice)
        else:
            chains, _ = trace_slice(arguments.slice)
        if arguments.simulation:
            netlists = {"rsm_slice": arguments.slice}
            if arguments.top:
                netlists["rsm_top"] = arguments.top
            write_simulation(netlists, Path(arguments.simulation))
    except TraceError as error:
        print(f"FAIL  {error}")
        print("scan_trace: FAIL")
        return 1

    print(f"{'chain':<7}{'from':<14}{'to':<14}{'through':<14}"
          f"{'flops':>7}{'buffers':>9}{'inverters':>11}  polarity")
    for chain in chains:
        through = ",".join(chain.through) or "-"
        polarity = "inverted" if chain.inverted else "direct"
        print(f"{chain.index:<7}{chain.start:<14}{chain.end:<14}{through:<14}"
              f"{chain.flops:>7}{chain.buffers:>9}{chain.inverters:>11}  {polarity}")
    print(f"{len(chains)} chains, {sum(chain.flops for chain in chains)} flops")

    with open(arguments.table, "w") as table:
        for chain in chains:
            table.write(f"{chain.index} {chain.flops} {chain.inverted}\n")
    print("scan_trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
