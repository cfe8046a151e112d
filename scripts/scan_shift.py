#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "models/fakeram_256x64.v", "models/fakeregfile_128x64.v"]
MARGIN = 32
PERIOD_NS = 10
CHAIN_LIMIT = 1000
SEED = 2024
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}

# A scan flop ignores D while SE is 1, and a clock gate ignores ENA while SE is 1. The simulation keeps only the
# cone of the other pins and drives these with X, so a flop or gate whose SE is not 1 loads X and fails.
CUT_PINS = {"flop": {"D"}, "gate": {"ENA"}}


# Exit codes: 1 for a broken or mis-ordered chain, 2 when the check cannot run
BROKEN_CHAIN = 1
CANNOT_RUN = 2


class CheckError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for name, port_direction in self.ports.items() if port_direction == direction
                for bit in self.bits(name)]


class Reader:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"expected a number but found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def reference(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(module)
                if self.take() == "}":
                    return bits
        if re.fullmatch(r"\d+'.*", self.peek()):
            return ["const:" + self.take()]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            index = self.number()
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.name())
        while reader.take() != ";":
            pass
        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                width = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.name()
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                reader.take()
                left = reader.reference(module)
                reader.take("=")
                right = reader.reference(module)
                reader.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = reader.name()
                if reader.peek() == "#":
                    raise CheckError(f"{module.name}: parameters on an instance of {cell} are not read")
                instance = reader.name()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    pins[pin] = [] if reader.peek() == ")" else reader.reference(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, instance, pins))
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def cell_kind(cell):
    if cell.startswith("SDF"):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("BUF", "HB", "DHL", "DLL")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


# LEVEL
class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = defaultdict(list)
        self.drivers = {}
        self.flops = set()
        self.summaries = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell_kind(cell) == "flop":
                self.flops.add(name)
            for pin, bits in pins.items():
                if cell in partitions:
                    inner = partitions[cell].module
                    pin_bits = inner.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise CheckError(f"{name}.{pin} has {len(bits)} bits, {cell} has {len(pin_bits)}")
                    for pin_bit, net in zip(pin_bits, bits):
                        if inner.ports.get(pin) == "output":
                            self.drivers[net] = (index, pin_bit)
                        else:
                            self.loads[net].append((index, pin_bit))
                elif pin in OUTPUT_PINS:
                    for net in bits:
                        self.drivers[net] = (index, pin)
                else:
                    for net in bits:
                        self.loads[net].append((index, pin))
        for left, right in module.assigns:
            self.loads[right].append(("assign", left))
            self.drivers[left] = ("assign", right)
        self.scan_outputs = set(module.bits("scan_out"))

    # CHAIN TRACE
    def next_stops(self, net):
        stops = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inverted = frontier.pop()
            if current in self.scan_outputs:
                stops.append(("port", current, inverted))
            for index, pin in self.loads[current]:
                following = pin
                following_inverted = inverted
                if index != "assign":
                    cell, name, pins = self.module.instances[index]
                    kind = cell_kind(cell)
                    if cell in self.partitions and pin.startswith("scan_in["):
                        stops.append(("partition", (index, pin), inverted))
                        continue
                    if kind == "flop" and pin == "SI":
                        stops.append(("flop", index, inverted))
                        continue
                    output = pins.get("Y") or pins.get("Q")
                    if kind not in ("buffer", "inverter") or pin not in ("A", "D") or not output:
                        continue
                    following = output[0]
                    following_inverted = inverted ^ (kind == "inverter")
                if following not in seen:
                    seen.add(following)
                    frontier.append((following, following_inverted))
        return stops

    def trace(self, chain):
        members = []
        inversions = 0
        visited = set()
        net = f"scan_in[{chain}]"
        if net not in self.module.port_bits("input"):
            return members, inversions, None, f"no port {net}"
        while True:
            stops = self.next_stops(net)
            if not stops:
                return members, inversions, None, f"ends at net '{net}' after {chain_length(members)} flops"
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                return members, inversions, None, f"net '{net}' forks to {names}"
            kind, target, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                return members, inversions, target, None
            if kind == "partition":
                index, pin = target
                cell, name, pins = self.module.instances[index]
                inner = int(pin[len("scan_in["):-1])
                length, inner_inversions, inner_end, error = self.partitions[cell].summary(inner)
                if error:
                    return members, inversions, None, f"{name} chain {inner}: {error}"
                if inner_end != f"scan_out[{inner}]":
                    return members, inversions, None, f"{name} chain {inner} ends at {inner_end}"
                if (name, inner) in visited:
                    return members, inversions, None, f"loop through {name} chain {inner}"
                visited.add((name, inner))
                members.append((name, inner, length))
                inversions += inner_inversions
                out_bits = self.partitions[cell].module.bits("scan_out")
                net = pins["scan_out"][out_bits.index(f"scan_out[{inner}]")]
                continue
            cell, name, pins = self.module.instances[target]
            if name in visited:
                return members, inversions, None, f"loop at flop '{name}' after {chain_length(members)} flops"
            visited.add(name)
            members.append(name)
            output = "QN" if "QN" in pins else "Q"
            inversions += output == "QN"
            net = pins[output][0]

    def summary(self, chain):
        if chain not in self.summaries:
            members, inversions, end, error = self.trace(chain)
            self.summaries[chain] = (chain_length(members), inversions % 2, end, error)
        return self.summaries[chain]

    # SHIFT CONE
    def shift_cone(self, partition_inputs):
        roots = set(self.scan_outputs)
        for cell, name, pins in self.module.instances:
            kind = cell_kind(cell)
            if cell in self.partitions:
                inner = self.partitions[cell].module
                for pin, bits in pins.items():
                    for pin_bit, net in zip(inner.bits(pin), bits):
                        if pin_bit in partition_inputs.get(cell, ()):
                            roots.add(net)
            elif kind in CUT_PINS:
                for pin, bits in pins.items():
                    if pin not in OUTPUT_PINS and pin not in CUT_PINS[kind]:
                        roots.update(bits)

        kept = set()
        kept_assigns = set()
        reached_inputs = set()
        inputs = set(self.module.port_bits("input"))
        worklist = list(roots)
        seen = set(worklist)
        while worklist:
            net = worklist.pop()
            if net in inputs:
                reached_inputs.add(net)
            if net not in self.drivers:
                continue
            index, pin = self.drivers[net]
            if index == "assign":
                kept_assigns.add(net)
                following = [pin]
            else:
                cell, name, pins = self.module.instances[index]
                kept.add(index)
                following = []
                if cell in self.partitions:
                    if not pin.startswith("scan_out["):
                        raise CheckError(f"the shift cone reaches {name}.{pin}, which is no scan output")
                else:
                    cut = CUT_PINS.get(cell_kind(cell), set())
                    following = [bit for input_pin, bits in pins.items()
                                 if input_pin not in OUTPUT_PINS and input_pin not in cut for bit in bits]
            for bit in following:
                if bit not in seen:
                    seen.add(bit)
                    worklist.append(bit)
        for index, (cell, name, pins) in enumerate(self.module.instances):
            if cell in self.partitions or cell_kind(cell) in CUT_PINS:
                kept.add(index)
        return kept, kept_assigns, reached_inputs


def chain_length(members):
    return sum(member[2] if isinstance(member, tuple) else 1 for member in members)


# NETLIST WRITER
def verilog_name(module, net):
    if net.startswith("const:"):
        return net[len("const:"):]
    if re.fullmatch(IDENTIFIER, net):
        return net
    if re.fullmatch(IDENTIFIER + r"\[\d+\]", net) and net.split("[")[0] in module.widths:
        return net
    return "\\" + net + " "


def write_netlist(path, level, kept, kept_assigns, full):
    module = level.module
    lines = [f"module {module.name} (" + ", ".join(verilog_name(module, name) for name in module.ports) + ");"]
    for name, direction in module.ports.items():
        width = module.widths.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {declared}{verilog_name(module, name)};")

    nets = set(kept_assigns)
    for index in kept:
        for bits in module.instances[index][2].values():
            nets.update(bits)
    buses = set()
    for net in sorted(nets):
        base = net.split("[")[0]
        if net.startswith("const:") or base in module.ports:
            continue
        if base in module.widths and re.fullmatch(IDENTIFIER + r"\[\d+\]", net):
            buses.add(base)
        else:
            lines.append(f"  wire {verilog_name(module, net)};")
    for base in sorted(buses):
        lines.append(f"  wire [{module.widths[base][0]}:{module.widths[base][1]}] {base};")

    for index in sorted(kept):
        cell, name, pins = module.instances[index]
        if not pins:
            continue
        cut = set() if full or cell in level.partitions else CUT_PINS.get(cell_kind(cell), set())
        connections = []
        for pin, bits in pins.items():
            if pin in cut:
                value = "1'bx"
            elif not bits:
                value = ""
            elif len(bits) == 1:
                value = verilog_name(module, bits[0])
            else:
                value = "{" + ", ".join(verilog_name(module, bit) for bit in bits) + "}"
            connections.append(f".{pin}({value})")
        lines.append(f"  {cell} {verilog_name(module, name)} (" + ", ".join(connections) + ");")
    for left, right in module.assigns:
        if left in kept_assigns:
            lines.append(f"  assign {verilog_name(module, left)} = {verilog_name(module, right)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHAIN CLOCKS
def chain_clocks(level):
    with open(f"flow/levels/{level}.tcl") as handle:
        match = re.search(r"^set scan_chains (.+)$", handle.read(), re.M)
    if not match:
        raise CheckError(f"flow/levels/{level}.tcl sets no scan_chains")
    setting = match.group(1).strip()
    if setting.isdigit():
        return {chain: "core_clk" for chain in range(int(setting))}
    clocks = {}
    for clock, ports in re.findall(r"(\w+)\s*\{([^}]*)\}", setting):
        for port in ports.split():
            clocks[int(port)] = clock
    if not clocks:
        raise CheckError(f"cannot read scan_chains '{setting}'")
    return clocks


# TESTBENCH
def write_testbench(path, module, chains):
    inputs = [(name, module.widths.get(name)) for name, direction in module.ports.items() if direction == "input"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, width in inputs:
        lines.append(f"  reg {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    width = module.widths["scan_out"]
    lines.append(f"  wire [{width[0]}:{width[1]}] scan_out;")
    lines.append("  integer cycle;")
    for chain in chains:
        index = chain["index"]
        count = len(chain["pattern"])
        bits = "".join(str(bit) for bit in reversed(chain["pattern"]))
        lines.append(f"  reg [{count - 1}:0] pattern_{index} = {count}'b{bits};")
        lines.append(f"  integer checked_{index} = 0;")
        lines.append(f"  integer errors_{index} = 0;")
        lines.append(f"  integer first_{index} = -1;")
    lines.append("")
    connections = ", ".join(f".{name}({name})" for name, _ in inputs)
    lines.append(f"  {module.name} dut ({connections}, .scan_out(scan_out));")
    lines.append("")

    # SHIFT MODE
    # Inputs settle after time zero, so that the clock gates' latches see an event with their clock low
    lines.append("  initial begin")
    lines.append("    #1;")
    for name, _ in inputs:
        value = "1'b1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    #{PERIOD_NS};")

    # Each clock shifts its own chains while the other one stands, so a chain that crosses domains fails
    for clock in sorted({chain["clock"] for chain in chains}):
        members = [chain for chain in chains if chain["clock"] == clock]
        cycles = max(len(chain["pattern"]) + chain["length"] for chain in members)
        lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
        for chain in members:
            index, length, count = chain["index"], chain["length"], len(chain["pattern"])
            expected = f"(pattern_{index}[cycle - {length}] ^ 1'b{chain['polarity']})"
            lines.append(f"      if (cycle >= {length} && cycle < {length + count}) begin")
            lines.append(f"        checked_{index} = checked_{index} + 1;")
            lines.append(f"        if (scan_out[{index}] !== {expected}) begin")
            lines.append(f"          errors_{index} = errors_{index} + 1;")
            lines.append(f"          if (first_{index} < 0) first_{index} = cycle - {length};")
            lines.append("        end")
            lines.append("      end")
            lines.append(f"      scan_in[{index}] = (cycle < {count}) ? pattern_{index}[cycle] : 1'b0;")
        lines.append(f"      #{PERIOD_NS / 2} {clock} = 1'b1;")
        lines.append(f"      #{PERIOD_NS / 2} {clock} = 1'b0;")
        lines.append("    end")
        for chain in members:
            index = chain["index"]
            lines.append(f"    $display(\"chain {index} {clock} checked %0d errors %0d first %0d\", "
                         f"checked_{index}, errors_{index}, first_{index});")
    lines.append("    $display(\"shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def read_expectation(path):
    expected = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 8 or fields[0] != "chain":
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
            expected[int(fields[1])] = (fields[2], int(fields[4]), int(fields[6]))
    return expected


# FAULTS
def make_fault(kind, netlist, reference, out):
    with open(os.path.join(reference, "chain_flops.txt")) as handle:
        flops = handle.readline().split()[2:]
    if len(flops) < 3:
        raise CheckError(f"chain 0 of {reference} is too short for a fault")
    with open(netlist) as handle:
        text = handle.read()

    def scan_input(name):
        match = re.search(r"(?:\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\s)\s*\(", text)
        if not match:
            raise CheckError(f"no instance {name} in {netlist}")
        pin = re.compile(r"\.SI\(([^)]*)\)").search(text, match.end())
        if not pin:
            raise CheckError(f"{name} has no SI pin")
        return pin

    if kind == "cut":
        victim = flops[len(flops) // 2]
        pin = scan_input(victim)
        text = text[:pin.start(1)] + text[pin.end(1):]
        print(f"fault: SI of {victim} (chain 0, flop {len(flops) // 2}) left open")
    else:
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        one, two = scan_input(first), scan_input(second)
        if one.start() > two.start():
            one, two = two, one
        text = (text[:one.start(1)] + two.group(1) + text[one.end(1):two.start(1)] + one.group(1)
                + text[two.end(1):])
        print(f"fault: SI of {first} and {second} (chain 0, flops {len(flops) // 3} and {2 * len(flops) // 3}) swapped")
    copy = os.path.join(out, "netlist_fault.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], help="LEVEL=NETLIST of a hardened partition")
    parser.add_argument("--expect", help="chain report whose lengths, polarities and clocks the simulation expects")
    parser.add_argument("--fault", choices=["cut", "swap"], help="check a copy of the netlist with a broken chain 0")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--cells", required=True, help="cell models read from the kit's Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    if arguments.fault:
        if not arguments.expect:
            raise CheckError("a fault run needs the chain report of the good netlist (--expect)")
        arguments.netlist = make_fault(arguments.fault, arguments.netlist, os.path.dirname(arguments.expect),
                                       arguments.out)

    partitions = {}
    partition_clocks = {}
    for entry in arguments.partition:
        name, path = entry.split("=", 1)
        modules = read_netlist(path)
        if name not in modules:
            raise CheckError(f"{path} holds no module {name}")
        partitions[name] = Level(modules[name], {})
        partition_clocks[name] = chain_clocks(name)

    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        raise CheckError(f"{arguments.netlist} holds no module {arguments.level}")
    level = Level(modules[arguments.level], partitions)
    module = level.module
    own_clocks = chain_clocks(arguments.level)
    ports = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != ports:
        failures.append(f"{ports} scan_in but {len(module.bits('scan_out'))} scan_out ports")
    missing = sorted(chain for chain in own_clocks if chain >= ports)
    if missing:
        failures.append(f"the flow settings name chains {missing}, which have no port")

    # TRACE
    chains = []
    chained = defaultdict(int)
    used = defaultdict(int)
    cells = {name: cell for cell, name, _ in module.instances}
    for index in range(ports):
        members, inversions, end, error = level.trace(index)
        clock = own_clocks.get(index)
        for member in members:
            if isinstance(member, tuple):
                name, inner, _ = member
                used[(name, inner)] += 1
                inner_clock = partition_clocks[cells[name]].get(inner)
                if clock not in (None, inner_clock):
                    error = error or f"joins {clock} to {name} chain {inner} on {inner_clock}"
                clock = inner_clock
            else:
                chained[member] += 1
        if clock is None:
            error = error or "the flow settings give this chain no clock"
        if end is not None and end != f"scan_out[{index}]":
            error = error or f"ends at {end}"
        length = chain_length(members)
        if length > CHAIN_LIMIT:
            error = error or f"{length} flops, over the limit of {CHAIN_LIMIT}"
        if error:
            failures.append(f"chain {index}: {error}")
        chains.append({"index": index, "clock": clock or "core_clk", "length": length, "members": members,
                       "polarity": inversions % 2, "traced": error is None})

    # COVERAGE
    loose = sorted(level.flops - set(chained))
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, first {loose[:3]}")
    doubled = sorted(name for name, count in chained.items() if count > 1)
    if doubled:
        failures.append(f"{len(doubled)} scan flops on two chains, first {doubled[:3]}")
    for cell, name, pins in module.instances:
        if cell in partitions:
            for inner in range(len(partitions[cell].module.bits("scan_in"))):
                if used[(name, inner)] != 1:
                    failures.append(f"{name} chain {inner} is on {used[(name, inner)]} top chains")
    for cell, partition in partitions.items():
        inner_flops = set()
        for inner in range(len(partition.module.bits("scan_in"))):
            inner_flops.update(partition.trace(inner)[0])
        if partition.flops - inner_flops:
            failures.append(f"{cell}: {len(partition.flops - inner_flops)} scan flops on no chain")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['clock']} length {chain['length']} "
                         f"polarity {chain['polarity']} {'traced' if chain['traced'] else 'broken'}\n")
    with open(os.path.join(arguments.out, "chain_flops.txt"), "w") as handle:
        for chain in chains:
            names = [f"{member[0]}/{member[1]}" if isinstance(member, tuple) else member for member in chain["members"]]
            handle.write(f"chain {chain['index']}: " + " ".join(names) + "\n")

    if arguments.expect:
        expected = read_expectation(arguments.expect)
        if sorted(expected) != [chain["index"] for chain in chains]:
            raise CheckError(f"{arguments.expect} lists other chains")
        for chain in chains:
            chain["clock"], chain["length"], chain["polarity"] = expected[chain["index"]]

    generator = random.Random(SEED)
    for chain in chains:
        chain["pattern"] = [generator.getrandbits(1) for _ in range(chain["length"] + MARGIN)]

    # SIMULATION NETLISTS
    sources = []
    partition_inputs = {}
    for name, partition in partitions.items():
        path = os.path.join(arguments.out, f"sim_{name}.v")
        kept, kept_assigns, reached = partition.shift_cone({})
        if arguments.full:
            kept = set(range(len(partition.module.instances)))
            kept_assigns = {left for left, _ in partition.module.assigns}
            reached = set(partition.module.port_bits("input"))
        partition_inputs[name] = reached
        write_netlist(path, partition, kept, kept_assigns, arguments.full)
        sources.append(path)
    kept, kept_assigns, _ = level.shift_cone(partition_inputs)
    if arguments.full:
        kept = set(range(len(module.instances)))
        kept_assigns = {left for left, _ in module.assigns}
    path = os.path.join(arguments.out, f"sim_{arguments.level}.v")
    write_netlist(path, level, kept, kept_assigns, arguments.full)
    sources.append(path)
    print(f"simulating {len(kept)} of {len(module.instances)} cells of {arguments.level}"
          + (" with the partitions' own netlists" if partitions else ""))

    testbench = os.path.join(arguments.out, "scan_shift_tb.v")
    write_testbench(testbench, module, chains)
    sources += [arguments.cells] + MODELS + [testbench]
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing {source}")

    # SIMULATION
    binary = os.path.join(arguments.out, "scan_shift.vvp")
    compile_log = os.path.join(arguments.out, "compile.log")
    error = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources, compile_log, arguments.timeout)
    if error:
        raise CheckError(f"iverilog {error}, see {compile_log}")
    log = os.path.join(arguments.out, "simulation.log")
    start = time.time()
    error = run(["vvp", "-n", binary], log, arguments.timeout)
    if error:
        raise CheckError(f"vvp {error}, see {log}")
    print(f"simulation took {time.time() - start:.0f} s")

    results = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.fullmatch(r"chain (\d+) (\w+) checked (\d+) errors (\d+) first (-?\d+)", line.strip())
            if match:
                results[int(match.group(1))] = [int(match.group(number)) for number in (3, 4, 5)]
            elif line.strip() == "shift done":
                done = True
    if not done:
        failures.append(f"the simulation did not finish, see {log}")

    # VERDICT
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'inverts':>7} {'checked':>7} {'errors':>6}  result")
    for chain in chains:
        index = chain["index"]
        if index not in results:
            failures.append(f"chain {index}: no simulation result")
            continue
        checked, errors, first = results[index]
        count = len(chain["pattern"])
        if errors:
            failures.append(f"chain {index}: {errors} of {checked} bits wrong at scan_out, first at bit {first}")
        elif checked != count:
            failures.append(f"chain {index}: {checked} of {count} bits checked")
        good = chain["traced"] and errors == 0 and checked == count
        print(f"{index:>5} {chain['clock']:<9} {chain['length']:>6} {chain['polarity']:>7} {checked:>7} "
              f"{errors:>6}  {'ok' if good else 'FAIL'}")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"SCAN SHIFT FAIL {arguments.level}: {len(failures)} faults")
        return BROKEN_CHAIN
    flops = sum(chain["length"] for chain in chains)
    print(f"SCAN SHIFT PASS {arguments.level}: {len(chains)} chains, {flops} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(CANNOT_RUN)
