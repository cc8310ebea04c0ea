#!/usr/bin/env python3
# Scan chain tracing

import argparse
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def fail(message):
    print(f"scan_chains: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def bus_order(module, port):
    # Bit numbers of a port, in the order of a concatenation
    span = module.widths.get(port)
    if not span:
        fail(f"{module.name} has no bus {port}")
    high, low = span
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def parse_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high = int(tokens[index + 1])
    low = int(tokens[index + 3])
    return (high, low), index + 5


def expand(tokens, module):
    # Turn a connection into its bits, most significant first
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([token] * width)
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            bits.append(f"{name}[{tokens[index + 2]}]")
            index += 4
            continue
        span = module.widths.get(name)
        if span:
            high, low = span
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read the netlist {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        module = None
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                module = None
                tokens = tokens[1:]
                if not tokens:
                    continue
            if tokens[0] == "module":
                module = Module(plain(tokens[1]))
                modules[module.name] = module
                continue
            if module is None:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                span, index = parse_range(tokens, 1)
                for token in tokens[index:]:
                    if token == ",":
                        continue
                    name = plain(token)
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if span:
                        module.widths[name] = span
            elif keyword == "assign":
                equals = tokens.index("=")
                module.assigns.append((tokens[1:equals], tokens[equals + 1:]))
            elif len(tokens) > 2 and tokens[2] == "(":
                pins = {}
                index = 3
                while index < len(tokens):
                    if tokens[index] == ".":
                        pin = plain(tokens[index + 1])
                        depth = 0
                        start = index + 3
                        end = start
                        while True:
                            if tokens[end] == "(":
                                depth += 1
                            elif tokens[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        pins[pin] = tokens[start:end]
                        index = end + 1
                    else:
                        index += 1
                module.instances.append((plain(tokens[0]), plain(tokens[1]), pins))
    return modules


# Connectivity of one module, as far as the chains need it
class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.loads = {}
        self.flop_output = {}
        self.partition_output = {}
        self.contended = {}
        self.flops = set()
        self.drivers = {}
        self.cells = {}
        self.source_of = {}
        self.partition_pins = {}
        self.clock_cache = {}
        # Every cell and partition input pin on each net, to prove that a
        # scan input reaches nothing but scan data inputs
        self.sinks = {}
        self.inputs = set()
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drivers.setdefault(bit, []).append(f"input {bit}")
                    self.inputs.add(bit)
        for cell, name, pins in module.instances:
            bits = {pin: expand(tokens, module) for pin, tokens in pins.items()}
            self.cells[name] = (cell, bits)
            for pin, nets in bits.items():
                if pin in OUTPUT_PINS or (cell in partitions and partitions[cell].directions.get(pin) == "output"):
                    for net in nets:
                        self.drivers.setdefault(net, []).append(f"{cell} {name}")
                        self.source_of.setdefault(net, (cell, name))
                else:
                    for offset, net in enumerate(nets):
                        self.sinks.setdefault(net, []).append((cell, name, pin, offset))
            if SCAN_FLOP.match(cell):
                self.flops.add(name)
                self.add_load(bits.get("SI"), ("flop", name, 0))
                self.flop_output[name] = bits.get("QN", [None])[0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverted = 1 if INVERTER.match(cell) else 0
                self.add_load(bits.get("A"), ("gate", bits.get("Y", [None])[0], inverted))
            elif cell in partitions:
                self.bind_partition(name, partitions[cell], bits)
        for left, right in module.assigns:
            for target, source in zip(expand(left, module), expand(right, module)):
                self.add_load([source], ("gate", target, 0))
                self.drivers.setdefault(target, []).append(f"assign from {source}")
                self.source_of.setdefault(target, ("assign", source))
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in self.port_bits(port):
                    self.add_load([bit], ("port", bit, 0))

    def add_load(self, bits, load):
        if bits and bits[0] is not None:
            self.loads.setdefault(bits[0], []).append(load)

    def port_bits(self, port):
        span = self.module.widths.get(port)
        if not span:
            return [port]
        high, low = span
        return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def bind_partition(self, name, partition, bits):
        self.partition_pins[name] = bits
        order = bus_order(partition, "scan_in")
        inputs = dict(zip(order, bits.get("scan_in", [])))
        outputs = dict(zip(order, bits.get("scan_out", [])))
        for chain in order:
            if chain not in inputs or chain not in outputs:
                fail(f"{name} leaves scan_in[{chain}] or scan_out[{chain}] unconnected")
            self.add_load([inputs[chain]], ("partition", (name, chain), 0))
            self.partition_output[(name, chain)] = outputs[chain]

    def clock_source(self, net):
        # Follow a clock net back through buffers, inverters, clock gates and
        # assigns to the input port that drives it
        start = net
        seen = set()
        while net not in self.clock_cache:
            if net in seen:
                self.clock_cache[net] = f"a loop at net {net}"
                break
            seen.add(net)
            if net in self.inputs:
                self.clock_cache[net] = net
                break
            source = self.source_of.get(net)
            if source is None:
                self.clock_cache[net] = f"undriven net {net}"
                break
            cell, name = source
            if cell == "assign":
                net = name
                continue
            bits = self.cells[name][1]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = bits.get("A", [None])[0]
            elif CLOCK_GATE.match(cell):
                net = bits.get("CLK", [None])[0]
            else:
                self.clock_cache[net] = f"{cell} {name}"
                break
        found = self.clock_cache[net]
        for step in seen:
            self.clock_cache[step] = found
        self.clock_cache[start] = found
        return found

    def flop_clock(self, name):
        return self.clock_source(self.cells[name][1].get("CLK", [None])[0])

    def partition_clock(self, name, port):
        # The net of this level that drives a partition's clock port
        return self.clock_source(self.partition_pins[name].get(port, [None])[0])

    def reach(self, net):
        # Follow buffers, inverters and assigns to the next chain element
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(self.drivers.get(current, [])) > 1:
                self.contended[current] = self.drivers[current]
            for kind, target, inverted in self.loads.get(current, []):
                if kind == "gate":
                    if target is not None:
                        pending.append((target, parity ^ inverted))
                elif kind == "port":
                    if target.startswith("scan_out["):
                        found.append((kind, target, parity))
                else:
                    found.append((kind, target, parity))
        return found


def check_head(level, chain, partitions):
    # The functional constraints give paths from a scan input ten cycles,
    # because in functional mode scan_en is 0 and every scan flop takes D.
    # That holds only while the scan input reaches nothing but scan data
    # inputs (SI), a partition's scan input, or buffers and inverters on the
    # way to them.
    module = level.module.name
    pending = [f"scan_in[{chain}]"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, offset in level.sinks.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                continue
            if cell in partitions and pin == "scan_in":
                continue
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                continue
            fail(f"{module} scan_in[{chain}] reaches {cell} {name} pin {pin}, which is no scan data input, "
                 f"so the paths from it are not shift paths alone")
        for kind, target, inverted in level.loads.get(net, []):
            if kind == "gate" and target is not None:
                pending.append(target)
    return True


def trace(level, chain, partition_chains):
    module = level.module.name
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    own = []
    clocks = set()
    visited = set()
    while True:
        found = level.reach(net)
        steps = [item for item in found if item[0] != "port"]
        ends = [item for item in found if item[0] == "port"]
        if len(steps) > 1:
            fail(f"{module} chain {chain} forks at net {net} into {len(steps)} elements")
        if steps:
            if ends:
                fail(f"{module} chain {chain} meets the port {ends[0][1]} at net {net} and goes on past it, "
                     f"so the port is joined to the middle of a chain")
            kind, target, parity = steps[0]
            inversions += parity
            if target in visited:
                fail(f"{module} chain {chain} loops back to {target}")
            visited.add(target)
            if kind == "flop":
                length += 1
                inversions += 1
                own.append(target)
                clocks.add(level.flop_clock(target))
                net = level.flop_output[target]
            else:
                inner_length, inner_inversions, inner_clocks = partition_chains[target[1]]
                length += inner_length
                inversions += inner_inversions
                clocks.update(level.partition_clock(target[0], port) for port in inner_clocks)
                net = level.partition_output[target]
            if net is None:
                fail(f"{module} chain {chain} stops at {target}, whose output is unconnected")
            continue
        if len(ends) != 1:
            fail(f"{module} chain {chain} breaks at net {net} after {length} flops")
        kind, port, parity = ends[0]
        if port != f"scan_out[{chain}]":
            fail(f"{module} chain {chain} ends at {port}")
        return length, inversions + parity, own, clocks


def trace_all(level, count, partition_chains, partitions=None, expected=None):
    for chain in range(count):
        check_head(level, chain, partitions or {})
    print(f"scan_chains: each of the {count} scan inputs of {level.module.name} reaches only scan data inputs")
    results = [trace(level, chain, partition_chains) for chain in range(count)]

    # Every scan flop must sit on a chain
    stitched = set().union(*(set(own) for _, _, own, _ in results))
    loose = sorted(level.flops - stitched)
    if loose:
        fail(f"{len(loose)} scan flops of {level.module.name} are on no chain, for example {loose[0]}")

    # Every chain must shift on one clock, and on the one it is meant for
    for chain, (_, _, _, clocks) in enumerate(results):
        if len(clocks) != 1:
            fail(f"{level.module.name} chain {chain} mixes the clocks {', '.join(sorted(clocks))}")
        clock = next(iter(clocks))
        if expected and clock != expected[chain]:
            fail(f"{level.module.name} chain {chain} shifts on {clock}, not on {expected[chain]}")
    planned = ", each on its planned clock" if expected else ""
    print(f"scan_chains: each of the {count} chains of {level.module.name} shifts on one clock{planned}")
    return results


def check_listing(path, chains):
    # Compare with the stitching report, one flop a line: chain, position, name
    try:
        with open(path) as handle:
            lines = [line.split(None, 2) for line in handle if line.strip() and not line.startswith("#")]
    except OSError:
        print(f"scan_chains: no stitching report at {path}, so the order is not compared")
        return True
    listed = {}
    for chain, position, name in lines:
        listed.setdefault(int(chain), []).append(name.strip().replace("\\", ""))
    matched = True
    for chain, own in enumerate(chains):
        if listed.get(chain, []) != [name.replace("\\", "") for name in own]:
            print(f"scan_chains: chain {chain} differs from the stitching report "
                  f"({len(own)} flops in the netlist, {len(listed.get(chain, []))} listed)")
            matched = False
    if matched:
        print(f"scan_chains: every chain matches the stitching report {path}, flop by flop")
    return matched


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", metavar="CLOCK",
                        help="clock port of the shared chains, then one for each of the last chains")
    parser.add_argument("--partition", help="module of the placed partition, traced first")
    parser.add_argument("--listing", help="the stitching report of the level")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    expected = None
    if arguments.clocks:
        shared = arguments.chains - len(arguments.clocks) + 1
        if shared < 1:
            fail(f"{len(arguments.clocks) - 1} chains of their own clocks leave no shared chain of {arguments.chains}")
        expected = arguments.clocks[:1] * shared + arguments.clocks[1:]

    start = time.time()
    modules = read_netlists(arguments.netlists)
    print(f"scan_chains: read {len(modules)} modules from {', '.join(arguments.netlists)} "
          f"in {time.time() - start:.1f} s")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")

    # Trace the partition's chains first, since the top's pass through them
    partitions = {}
    partition_chains = []
    levels = []
    if arguments.partition:
        if arguments.partition not in modules:
            fail(f"no module {arguments.partition} in the netlists")
        inner = Level(modules[arguments.partition], {})
        count = len(bus_order(inner.module, "scan_in"))
        partition_chains = [(length, inversions, clocks) for length, inversions, _, clocks in trace_all(inner, count, [])]
        for chain, (length, inversions, clocks) in enumerate(partition_chains):
            print(f"scan_chains: {arguments.partition} chain {chain} holds {length} flops with {inversions} inversions, "
                  f"clocked from its port {''.join(clocks)}")
        partitions[arguments.partition] = inner.module
        levels.append(inner)

    level = Level(modules[arguments.top], partitions)
    levels.append(level)
    results = trace_all(level, arguments.chains, partition_chains, partitions, expected)

    # Report nets of the chains with more than one driver; the simulation shows their effect
    for traced in levels:
        for net, drivers in sorted(traced.contended.items()):
            print(f"scan_chains: WARNING: net {net} of {traced.module.name} on a chain has {len(drivers)} drivers: "
                  f"{'; '.join(drivers)}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/scan_chains.py from {' '.join(arguments.netlists)}\n")
        handle.write("# chain length inversions own_flops clock\n")
        for chain, (length, inversions, own, clocks) in enumerate(results):
            handle.write(f"{chain} {length} {inversions} {len(own)} {''.join(clocks)}\n")

    print(f"scan_chains: {arguments.top}, {arguments.chains} chains")
    print(f"{'chain':>7} {'length':>8} {'inversions':>11} {'own flops':>10} {'output':>9} {'clock':>6}")
    for chain, (length, inversions, own, clocks) in enumerate(results):
        sense = "inverted" if inversions % 2 else "true"
        print(f"{chain:>7} {length:>8} {inversions:>11} {len(own):>10} {sense:>9} {''.join(clocks):>6}")
    print(f"scan_chains: all {len(level.flops)} scan flops of {arguments.top} are on the chains, table {arguments.out}")

    if not arguments.listing:
        print("scan_chains: no stitching report given, so the order is not compared")
    elif not check_listing(arguments.listing, [own for _, _, own, _ in results]):
        fail("the netlist's chains differ from the stitching report")


if __name__ == "__main__":
    main()
