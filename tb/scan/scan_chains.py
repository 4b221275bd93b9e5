#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
OTHER_SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|sighold)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# NETLIST READING

def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # name -> (direction, [bit names, msb first])
        self.widths = {}                 # bus name -> (msb, lsb)
        self.instances = {}              # name -> (cell, {pin: [nets, msb first]})
        self.aliases = {}

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.widths:
                return [name]
            msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        module = None

        def expression(start):
            """Parses a net expression and returns (bits, next position)."""
            kind, value = stream[start]
            if value == "{":
                result = []
                position = start + 1
                while stream[position][1] != "}":
                    part, position = expression(position)
                    result += part
                    if stream[position][1] == ",":
                        position += 1
                return result, position + 1
            if kind == "const":
                width, digits = value.split("'")
                return [f"const:{value}"] * int(width), start + 1
            if kind == "id":
                if stream[start + 1][1] == "[":
                    msb = int(stream[start + 2][1])
                    if stream[start + 3][1] == ":":
                        lsb = int(stream[start + 4][1])
                        return module.bits(value, msb, lsb), start + 6
                    return [f"{value}[{msb}]"], start + 4
                return module.bits(value), start + 1
            raise SyntaxError(f"{path}: unexpected {value!r} in a connection")

        while position < len(stream):
            kind, value = stream[position]
            if value == "module":
                module = Module(stream[position + 1][1])
                modules[module.name] = module
                while stream[position][1] != ";":
                    position += 1
                position += 1
            elif value == "endmodule":
                module = None
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if stream[position][1] == "[":
                    msb, lsb = int(stream[position + 1][1]), int(stream[position + 3][1])
                    position += 5
                names = []
                while stream[position][1] != ";":
                    if stream[position][0] == "id":
                        names.append(stream[position][1])
                    position += 1
                position += 1
                for name in names:
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if value != "wire":
                        module.ports[name] = (value, module.bits(name))
            elif value == "assign":
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                for target, source in zip(left, right):
                    module.aliases[target] = source
                position += 1
            elif module is not None and kind == "id":
                cell, name = value, stream[position + 1][1]
                position += 2
                while stream[position][1] != "(":
                    position += 1
                position += 1
                pins = {}
                while stream[position][1] != ")":
                    if stream[position][1] == ".":
                        pin = stream[position + 1][1]
                        position += 3
                        if stream[position][1] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = expression(position)
                        position += 1
                    else:
                        position += 1
                module.instances[name] = (cell, pins)
                position += 2
            else:
                position += 1
    return modules


# CONNECTIVITY

class Design:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = defaultdict(list)       # net -> [(instance, pin, bit)]
        self.driver = {}                     # net -> (instance, pin, bit)
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                width = len(nets)
                for index, net in enumerate(nets):
                    net = module.canonical(net)
                    bit = width - 1 - index
                    if self.is_output(cell, pin):
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
        self.port_of = defaultdict(list)     # net -> [output port bits]
        for port, (direction, bits) in module.ports.items():
            if direction == "output":
                for bit in bits:
                    self.port_of[module.canonical(bit)].append(bit)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports[pin][0] == "output"
        return pin in OUTPUT_PINS

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin, bit=0):
        nets = self.module.instances[instance][1].get(pin, [])
        if not nets:
            return None
        return self.module.canonical(nets[len(nets) - 1 - bit])

    def scan_endpoints(self, net, inverted):
        """Scan inputs and scan output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin, bit in self.loads.get(net, []):
                cell = self.cell(instance)
                if BUFFER.match(cell) and pin == "A":
                    pending.append((self.net(instance, "X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.net(instance, "Y"), not inverted))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("partition", (instance, bit), inverted))
        return found

    def clock_root(self, net):
        """Follows a clock pin back through the tree to the port that drives it."""
        for _ in range(200):
            if net in self.module.ports:
                return net
            if net not in self.driver:
                return f"undriven {net}"
            instance, pin, bit = self.driver[net]
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(cell):
                net = self.net(instance, "CLK")
            else:
                return f"{cell} {instance}"
        return "loop"


# CHAIN TRACING

def trace(design, chain, partition_chains, clock_cache):
    """Returns (length, inverted, segments, clocks, problems) of one chain."""
    problems = []
    segments = []
    clocks = set()
    members = []
    port = f"scan_in[{chain}]"
    net = design.module.canonical(port)
    inverted = False
    top_flops = 0
    length = 0
    while True:
        found = design.scan_endpoints(net, inverted)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            problems.append(f"after {length} flops, net {net} reaches {names}")
            return length, inverted, segments, clocks, members, problems
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                problems.append(f"ends at {name}")
            break
        if kind == "flop":
            if name in members:
                problems.append(f"loops back to {name}")
                break
            members.append(name)
            top_flops += 1
            length += 1
            clock = design.net(name, "CLK")
            if clock not in clock_cache:
                clock_cache[clock] = design.clock_root(clock)
            clocks.add(clock_cache[clock])
            net = design.net(name, "Q")
        else:
            instance, bit = name
            if top_flops:
                segments.append(f"{top_flops} own")
                top_flops = 0
            segment = partition_chains[bit]
            length += segment["length"]
            inverted ^= segment["inverted"]
            clocks.add(design.clock_root(design.net(instance, "clk")))
            segments.append(f"{segment['length']} {instance}[{bit}]")
            net = design.net(instance, "scan_out", bit)
        if length > 1_000_000:
            problems.append("runs on without end")
            break
    if top_flops:
        segments.append(f"{top_flops} own")
    return length, inverted, segments, clocks, members, problems


def trace_level(modules, top, partition_chains=None):
    design = Design(modules[top], modules)
    chain_count = len(design.module.ports["scan_in"][1])
    chains = []
    clock_cache = {}
    chained = set()
    for chain in range(chain_count):
        length, inverted, segments, clocks, members, problems = trace(
            design, chain, partition_chains, clock_cache)
        chained.update(members)
        chains.append({"chain": chain, "length": length, "inverted": inverted,
                       "segments": segments, "clocks": sorted(clocks), "problems": problems})

    scan_flops = [name for name, (cell, _) in design.module.instances.items() if SCAN_FLOP.match(cell)]
    unswapped = [name for name, (cell, _) in design.module.instances.items()
                 if OTHER_SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell)]
    off_chain = [name for name in scan_flops if name not in chained]
    return chains, len(scan_flops), off_chain, unswapped


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes their lengths.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="module whose chains are traced first")
    parser.add_argument("--clocks", default="", help="expected clock per chain, as CHAIN=PORT,... (default clk)")
    parser.add_argument("--hex", required=True, help="chain lengths for the testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_modules(options.netlists)
    failures = []
    partition_chains = None
    if options.partition:
        partition_chains, _, off_chain, unswapped = trace_level(modules, options.partition)
        for chain in partition_chains:
            failures += [f"{options.partition} chain {chain['chain']}: {problem}" for problem in chain["problems"]]
            if chain["clocks"] != ["clk"]:
                failures.append(f"{options.partition} chain {chain['chain']}: clocked by {chain['clocks']}")
        failures += [f"{options.partition}: {name} is on no chain" for name in off_chain[:10]]
        failures += [f"{options.partition}: {name} is not a scan flop" for name in unswapped[:10]]

    chains, flop_count, off_chain, unswapped = trace_level(modules, options.top, partition_chains)
    expected_clock = defaultdict(lambda: "clk")
    for item in filter(None, options.clocks.split(",")):
        chain, port = item.split("=")
        expected_clock[int(chain)] = port

    print(f"{options.top}: {flop_count} scan flops of its own, {len(chains)} chains")
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'clock':<8}  segments")
    for chain in chains:
        clocks = ",".join(chain["clocks"])
        print(f"{chain['chain']:>5}  {chain['length']:>6}  {'yes' if chain['inverted'] else 'no':>8}  "
              f"{clocks:<8}  {' + '.join(chain['segments']) }")
        failures += [f"chain {chain['chain']}: {problem}" for problem in chain["problems"]]
        if chain["clocks"] != [expected_clock[chain["chain"]]]:
            failures.append(f"chain {chain['chain']}: clocked by {clocks}, "
                            f"expected {expected_clock[chain['chain']]}")
    failures += [f"{name} is on no chain" for name in off_chain[:10]]
    failures += [f"{name} is not a scan flop" for name in unswapped[:10]]
    if len(off_chain) > 10 or len(unswapped) > 10:
        failures.append(f"{len(off_chain)} flops on no chain and {len(unswapped)} not swapped in all")

    # One word a chain: bit 31 marks an odd number of inversions, the rest is the length.
    with open(options.hex, "w") as handle:
        for chain in chains:
            handle.write(f"{(int(chain['inverted']) << 31) | chain['length']:08x}\n")

    for failure in failures:
        print(f"ERROR {failure}")
    print("CHAINS FAIL" if failures else "CHAINS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
