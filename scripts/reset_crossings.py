#!/usr/bin/env python3
import argparse
import json
import re
import sys

COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
}
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[NP01]+_$")
SYNC_FAMILIES = {"SDFF", "SDFFE", "SDFFCE"}
ASYNC_PINS = {"R", "S", "L", "AD"}
EMPTY = frozenset()


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Lists the registers of one clock whose data input depends on a net "
        "that a reset of another domain asserts asynchronously.")
    parser.add_argument("netlist", help="flat netlist in JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="clock port of the registers examined")
    parser.add_argument("--reset", required=True, help="raw reset port of the other domain")
    parser.add_argument("--ports", action="append", default=[],
                        help="JSON with the port directions of cells that the netlist gives none")
    parser.add_argument("--macro", action="append", default=[],
                        help="cell type whose outputs are data of its own clock")
    parser.add_argument("--clock-gate", action="append", default=[],
                        help="TYPE:CLOCK_IN:CLOCK_OUT of a clock gate cell")
    return parser.parse_args()


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


class Netlist:
    def __init__(self, options):
        design = load(options.netlist)
        modules = design.get("modules", {})
        if options.top not in modules:
            raise CannotRun(f"module {options.top} is not in {options.netlist}")
        top = modules[options.top]

        directions = {}
        for path in options.ports:
            for name, module in load(path).get("modules", {}).items():
                directions[name] = {pin: port["direction"] for pin, port in module["ports"].items()}
        gates = {}
        for entry in options.clock_gate:
            cell_type, clock_in, clock_out = entry.split(":")
            gates[cell_type] = (clock_in, clock_out)

        # NAMES
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
                    old = self.names.get(bit)
                    if old is None or (old.startswith("_") and not name.startswith("_")):
                        self.names[bit] = label

        # DRIVERS AND READERS
        self.driver = {}
        self.readers = {}
        self.outputs = set()
        self.port_bits = {}
        for name, port in top["ports"].items():
            bits = port["bits"]
            self.port_bits[name] = bits
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.drive(bit, ("port", name if len(bits) == 1 else f"{name}[{index}]"))
                else:
                    self.outputs.add(bit)

        self.gates = {}
        self.flops = {}
        self.clock_gates = {}
        for name, cell in top["cells"].items():
            cell_type = cell["type"]
            if modules.get(cell_type, {}).get("cells"):
                raise CannotRun(f"the netlist is not flat: cell {name} is a module {cell_type}")
            pins = cell.get("port_directions") or directions.get(cell_type)
            if not pins:
                raise CannotRun(f"cell {name} of type {cell_type} has no pin directions")
            connections = cell["connections"]
            inputs = [bit for pin, bits in connections.items() if pins.get(pin) == "input" for bit in bits]
            outputs = [bit for pin, bits in connections.items() if pins.get(pin) == "output" for bit in bits]
            unknown = [pin for pin in connections if pins.get(pin) not in ("input", "output")]
            if unknown:
                raise CannotRun(f"cell {name} of type {cell_type} has pins of unknown direction: {unknown}")
            for pin, bits in connections.items():
                if pins[pin] == "input":
                    for bit in bits:
                        self.readers.setdefault(bit, []).append((name, pin))

            match = FLOP.match(cell_type)
            if cell_type in COMBINATIONAL:
                self.gates[name] = inputs
                for bit in outputs:
                    self.drive(bit, ("gate", name))
            elif match:
                family = match.group(1)
                data = ["D", "E"] + (["R"] if family in SYNC_FAMILIES else [])
                self.flops[name] = {
                    "clock": connections["C"][0],
                    "data": [bit for pin in data for bit in connections.get(pin, [])],
                    "data_pins": [pin for pin in data if pin in connections],
                    "async": [] if family in SYNC_FAMILIES else
                             [bit for pin in ASYNC_PINS for bit in connections.get(pin, [])],
                    "q": connections["Q"][0],
                    "label": self.register_name(name, cell_type, connections["Q"][0]),
                }
                self.drive(connections["Q"][0], ("flop", name))
            elif cell_type in gates:
                clock_in, clock_out = gates[cell_type]
                self.clock_gates[name] = connections[clock_in][0]
                for bit in outputs:
                    self.drive(bit, ("clock_gate", name))
            elif cell_type in options.macro:
                for bit in outputs:
                    self.drive(bit, ("macro", name))
            else:
                raise CannotRun(f"cell {name} has the unknown type {cell_type}")
        self.types = {name: cell["type"] for name, cell in top["cells"].items()}

    def drive(self, bit, driver):
        if bit in self.driver:
            raise CannotRun(f"net {self.name(bit)} has two drivers")
        self.driver[bit] = driver

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def register_name(self, cell, cell_type, q):
        label = cell[: -len(cell_type)] if cell.endswith(cell_type) else cell
        return self.names.get(q, label) if label.startswith("_") else label

    def through_buffers(self, bit):
        # Back through buffers and inverters only, to the net's first real driver
        while isinstance(bit, int):
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "gate" or self.types[driver[1]] not in ("$_BUF_", "$_NOT_"):
                break
            bit = self.gates[driver[1]][0]
        return bit

    def clock_of(self, flop):
        bit = self.flops[flop]["clock"]
        while True:
            bit = self.through_buffers(bit)
            driver = self.driver.get(bit) if isinstance(bit, int) else None
            if driver is None:
                raise CannotRun(f"the clock of {self.flops[flop]['label']} has no driver")
            if driver[0] == "port":
                return driver[1]
            if driver[0] != "clock_gate":
                raise CannotRun(f"the clock of {self.flops[flop]['label']} comes from logic "
                                f"({self.name(bit)})")
            bit = self.clock_gates[driver[1]]

    def support(self, keep):
        # Sources (input ports and flops) in the combinational fan-in of a net
        memo = {}

        def sources(root):
            if not isinstance(root, int):
                return EMPTY
            stack = [root]
            expanded = set()
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                driver = self.driver.get(bit)
                if driver is None:
                    raise CannotRun(f"net {self.name(bit)} has no driver")
                kind, ref = driver
                if kind in ("port", "flop"):
                    memo[bit] = frozenset([ref]) if keep(ref) else EMPTY
                    stack.pop()
                elif kind != "gate":
                    memo[bit] = EMPTY
                    stack.pop()
                elif bit in expanded:
                    found = EMPTY
                    for input_bit in self.gates[ref]:
                        if isinstance(input_bit, int) and memo[input_bit]:
                            found = found | memo[input_bit]
                    memo[bit] = found
                    stack.pop()
                else:
                    expanded.add(bit)
                    for input_bit in self.gates[ref]:
                        if isinstance(input_bit, int) and input_bit not in memo:
                            if input_bit in expanded:
                                raise CannotRun(f"combinational loop through {self.name(input_bit)}")
                            stack.append(input_bit)
            return memo[root]

        return sources


def first_stage(netlist, flop, clock, clocks):
    # A synchronizer's first stage: plain D from a port, a macro or a register
    # of another clock (buffers and inverters allowed), and an output that
    # drives nothing but the D pin of one register on the same clock.
    entry = netlist.flops[flop]
    if entry["data_pins"] != ["D"]:
        return False
    source = netlist.through_buffers(entry["data"][0])
    driver = netlist.driver.get(source) if isinstance(source, int) else None
    if driver is None or driver[0] == "gate":
        return False
    if driver[0] == "flop" and clocks[driver[1]] == clock:
        return False
    readers = netlist.readers.get(entry["q"], [])
    if entry["q"] in netlist.outputs or len(readers) != 1:
        return False
    reader, pin = readers[0]
    return pin == "D" and reader in netlist.flops and clocks[reader] == clock


def bit_group(label):
    match = re.match(r"^(.*)\[(\d+)\]$", label)
    return (match.group(1), int(match.group(2))) if match else (label, None)


def bit_count(bits):
    return f"{len(bits)} bits" if len(bits) > 1 else "1 bit"


def check(options):
    netlist = Netlist(options)
    for port in (options.reset, options.clock):
        if len(netlist.port_bits.get(port, [])) != 1:
            raise CannotRun(f"{options.top} has no one-bit port {port}")
    clocks = {flop: netlist.clock_of(flop) for flop in netlist.flops}
    examined = sorted(flop for flop in netlist.flops if clocks[flop] == options.clock)
    if not examined:
        raise CannotRun(f"no register is clocked by {options.clock}")

    # ASYNCHRONOUSLY ASSERTED SOURCES
    # The raw reset, and every register that a net derived from it clears or
    # sets asynchronously, repeated until no register is added.
    asserted = {options.reset}
    full = netlist.support(lambda source: True)
    async_sources = {flop: frozenset().union(*(full(bit) for bit in entry["async"]))
                     for flop, entry in netlist.flops.items() if entry["async"]}
    grown = True
    while grown:
        grown = False
        for flop, sources in async_sources.items():
            if flop not in asserted and sources & asserted:
                asserted.add(flop)
                grown = True
    if len(asserted) == 1:
        raise CannotRun(f"no register is cleared or set by {options.reset}")

    # REGISTERS OF THE CLOCK
    reach = netlist.support(lambda source: source in asserted)
    crossings = {}
    stages = 0
    held = 0
    for flop in examined:
        entry = netlist.flops[flop]
        found = frozenset().union(*(reach(bit) for bit in entry["data"]))
        if not found:
            continue
        if flop in asserted:
            held += 1
        elif first_stage(netlist, flop, options.clock, clocks):
            stages += 1
        else:
            crossings[flop] = found

    def label(source):
        return netlist.flops[source]["label"] if source in netlist.flops else source

    if not crossings:
        print(f"PASS reset crossings: {len(examined)} {options.clock} registers examined, none takes data "
              f"from a net that {options.reset} asserts asynchronously ({stages} synchronizer first stages, "
              f"{held} reset by it themselves)")
        return 0

    groups = {}
    for flop, found in crossings.items():
        base, index = bit_group(netlist.flops[flop]["label"])
        group = groups.setdefault(base, [set(), {}])
        group[0].add(index)
        for source in found:
            source_base, source_index = bit_group(label(source))
            group[1].setdefault(source_base, set()).add(source_index)
    print(f"FAIL reset crossings: {len(crossings)} of {len(examined)} {options.clock} registers take data "
          f"from a net that {options.reset} asserts asynchronously")
    width = max(len(base) for base in groups)
    for base in sorted(groups):
        bits, sources = groups[base]
        names = [f"{name} ({bit_count(sources[name])})" if len(sources[name]) > 1 else name
                 for name in sorted(sources)]
        print(f"  {base:<{width}}  {bit_count(bits):>7}  from {', '.join(names)}")
    return 1


def main():
    options = arguments()
    try:
        return check(options)
    except CannotRun as error:
        print(f"ERROR reset crossings: {error}")
        return 2
    except (KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"ERROR reset crossings: {options.netlist} is not a netlist of the expected form "
              f"({type(error).__name__}: {error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
