#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # pin -> direction
        self.functions = {}       # output pin -> function text
        self.clocks = set()
        self.state = None         # first variable of the ff group
        self.next_state = None
        self.gating = False
        self.stateful = False     # latch or statetable
        self.buses = {}           # bus pin -> width


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(name, body)
    return cells


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(name, body):
    cell = Cell(name)
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        inner = group_body(body, match.end() - 1)
        width = re.search(r"bit_width\s*:\s*(\d+)", inner)
        types[match.group(1)] = int(width.group(1)) if width else 1
    position = 0
    pattern = re.compile(r'\b(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(body, position)
        if not match:
            break
        kind = match.group(1)
        arguments = [part.strip().strip('"') for part in match.group(2).split(",")]
        inner = group_body(body, match.end() - 1)
        position = match.end() - 1 + len(inner) + 2
        if kind in ("pin", "bus"):
            pin = arguments[0]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", inner)
            direction = direction.group(1) if direction else "internal"
            if direction == "internal":
                continue
            cell.pins[pin] = direction
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', inner)
            if function and direction == "output":
                cell.functions[pin] = function.group(1)
            if re.search(r"\bclock\s*:\s*true", inner) or re.search(r"\bclock_gate_clock_pin\s*:\s*true", inner):
                cell.clocks.add(pin)
            if kind == "bus":
                bus_type = re.search(r'\bbus_type\s*:\s*"?(\w+)"?', inner)
                cell.buses[pin] = types.get(bus_type.group(1), 1) if bus_type else 1
        elif kind == "ff":
            cell.state = arguments[0]
            cell.state_inverse = arguments[1] if len(arguments) > 1 else None
            cell.next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', inner).group(1)
            clocked = re.search(r'\bclocked_on\s*:\s*"([^"]*)"', inner)
            if clocked:
                cell.clocks.update(re.findall(r"\w+", clocked.group(1)))
        else:
            cell.stateful = True
    cell.gating = "clock_gating_integrated_cell" in body
    return cell


# BOOLEAN FUNCTIONS
# Liberty's operators: ! and ' (not), * & and juxtaposition (and), + | (or), ^ (xor)

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values) ^ MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# VERILOG NETLISTS

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def db_name(token):
    # An escaped identifier keeps its brackets escaped in the database, which is how it differs from a bus bit
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}       # name -> (cell, {pin: net})
        self.aliases = []         # (target, source) from assign statements


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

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
                bits += expression()
            position += 1
            return bits
        position += 1
        if "'" in token:
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = db_name(token)
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.name = db_name(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = db_name(tokens[position])
                    if bus:
                        netlist.buses[name] = bus
                        step = -1 if bus[0] >= bus[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(bus[0], bus[1] + step, step)]
                    else:
                        bits = [name]
                    if token == "input":
                        netlist.inputs += bits
                    elif token == "output":
                        netlist.outputs += bits
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            target = expression()
            position += 1
            source = expression()
            position += 1
            netlist.aliases += list(zip(target, source))
        elif token == "endmodule":
            position += 1
        else:
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = db_name(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = [] if tokens[position] == ")" else expression()
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position += 2
            netlist.instances[instance] = (cell, pins)
    return netlist


# SIMULATION

# A quarter of the patterns sets each bit with probability 1/2, and the others with 63/64, 1/64 and 3/4, so that
# wide ANDs and ORs (a band at 16'hFFFF) take both values. Uniform patterns leave such a compare at 0, and the
# patch then takes it for a constant.
BIASES = [(None, 1), ("or", 6), ("and", 6), ("or", 2)]


def stimulus(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
    generator = random.Random(seed)
    part = WIDTH // len(BIASES)
    value = 0
    for index, (operator, count) in enumerate(BIASES):
        bits = generator.getrandbits(part)
        for _ in range(count - 1):
            other = generator.getrandbits(part)
            bits = bits | other if operator == "or" else bits & other
        value |= bits << (index * part)
    return value


class Model:
    """A netlist as a random simulation: every net gets a bit-parallel value of WIDTH patterns."""

    def __init__(self, netlist, cells, hold, salt=""):
        self.netlist = netlist
        self.cells = cells
        self.salt = salt
        self.driver = {}          # net -> (instance, pin) or ("<port>", name)
        self.sinks = {}           # net -> [(instance, pin)]
        self.kind = {}            # instance -> comb, flop, boundary, physical
        self.compiled = {}
        self.values = {}
        self.order = []
        for port in netlist.inputs:
            self.driver[port] = ("<port>", port)
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if not pins:
                self.kind[name] = "physical"
                continue
            if cell is None:
                raise SystemExit(f"netlist_patch: no Liberty cell {cell_name} for {name}")
            if not cell.pins:
                self.kind[name] = "physical"
                continue
            if cell.state:
                self.kind[name] = "flop"
            elif cell.gating or cell.stateful or any(pin_base(pin) not in cell.functions
                                                   for pin in pins if direction(cell, pin) == "output"):
                self.kind[name] = "boundary"
            else:
                self.kind[name] = "comb"
            for pin, net in pins.items():
                if direction(cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"netlist_patch: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for target, source in netlist.aliases:
            self.driver[target] = ("<alias>", source)
            self.sinks.setdefault(source, []).append(("<alias>", target))
        for port in netlist.outputs:
            self.sinks.setdefault(port, []).append(("<port>", port))
        self.hold = hold
        self.evaluate_all()

    def function(self, cell_name, text):
        key = (cell_name, text)
        if key not in self.compiled:
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def source_value(self, net):
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        if net not in self.values and net not in self.driver:
            return 0
        return self.values.get(net)

    def evaluate_all(self):
        values = self.values
        for port in self.netlist.inputs:
            base = port.split("[")[0]
            if base in self.hold or port in self.hold:
                values[port] = MASK if self.hold.get(port, self.hold.get(base)) else 0
            else:
                values[port] = stimulus(self.salt + "port:" + port)
        pending = {}
        ready = []
        for name, kind in self.kind.items():
            if kind == "physical":
                continue
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if kind == "flop":
                state = stimulus(self.salt + "state:" + name)
                inverted = flop_inverted(cell, self)
                stored = state ^ MASK if inverted else state
                variables = {cell.state: stored}
                if cell.state_inverse:
                    variables[cell.state_inverse] = stored ^ MASK
                for pin, net in pins.items():
                    if direction(cell, pin) == "output":
                        values[net] = evaluate(self.function(cell_name, cell.functions[pin_base(pin)]), variables)
            elif kind == "boundary":
                for pin, net in pins.items():
                    if direction(cell, pin) == "output":
                        values[net] = stimulus(self.salt + "out:" + name + "/" + pin)
        for name, kind in self.kind.items():
            if kind != "comb":
                continue
            cell_name, pins = self.netlist.instances[name]
            waiting = sum(1 for pin, net in pins.items()
                          if direction(self.cells[cell_name], pin) == "input" and self.unresolved(net))
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        aliases = {}
        for target, source in self.netlist.aliases:
            aliases.setdefault(source, []).append(target)
        resolved_aliases = set()

        def settle(net):
            stack = [net]
            while stack:
                current = stack.pop()
                for target in aliases.get(current, []):
                    if target not in resolved_aliases:
                        resolved_aliases.add(target)
                        values[target] = values[current]
                        stack.append(target)
                        release(target)

        def release(net):
            for instance, _pin in self.sinks.get(net, []):
                if instance in pending:
                    pending[instance] -= 1
                    if pending[instance] == 0:
                        ready.append(instance)

        for net in list(values):
            settle(net)
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell_name, pins = self.netlist.instances[name]
            outputs = self.eval_instance(name)
            for net, value in outputs.items():
                values[net] = value
                release(net)
                settle(net)
        unsettled = [name for name, count in pending.items() if count > 0]
        if unsettled:
            raise SystemExit(f"netlist_patch: {len(unsettled)} gates in a loop or undriven, first {unsettled[0]}")

    def unresolved(self, net):
        if net.startswith("1'b"):
            return False
        if net in self.values:
            return False
        source = self.driver.get(net)
        if source is None:
            self.values[net] = 0
            return False
        return True

    def eval_instance(self, name, override=None):
        cell_name, pins = self.netlist.instances[name]
        cell = self.cells[cell_name]
        variables = {}
        for pin, net in pins.items():
            if direction(cell, pin) == "input":
                value = override.get(net) if override else None
                variables[pin] = value if value is not None else self.source_value(net)
        outputs = {}
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                outputs[net] = evaluate(self.function(cell_name, cell.functions[pin_base(pin)]), variables)
        return outputs

    def observed(self, ignore, override=None):
        points = {}
        for name, kind in self.kind.items():
            if kind == "physical":
                continue
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if kind == "flop":
                variables = {}
                for pin, net in pins.items():
                    if direction(cell, pin) == "input":
                        value = override.get(net) if override else None
                        variables[pin] = value if value is not None else self.source_value(net)
                # Clocks, and the scan pins of an added register that the stage connects later, read 0
                for pin, pin_direction in cell.pins.items():
                    if pin_direction == "input":
                        variables.setdefault(pin, 0)
                value = evaluate(self.function(cell_name, cell.next_state), variables)
                points["next:" + name] = value ^ MASK if flop_inverted(cell, self) else value
            elif kind == "boundary":
                for pin, net in pins.items():
                    if direction(cell, pin) == "input" and pin_base(pin) not in cell.clocks:
                        value = override.get(net) if override else None
                        points["in:" + name + "/" + pin] = value if value is not None else self.source_value(net)
        for port in self.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore):
                value = override.get(port) if override else None
                points["port:" + port] = value if value is not None else self.source_value(port)
        return points

    def fanout_cone(self, net):
        cone = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for instance, _pin in self.sinks.get(current, []):
                if instance == "<alias>":
                    if _pin not in seen:
                        seen.add(_pin)
                        stack.append(_pin)
                    continue
                if self.kind.get(instance) != "comb" or instance in cone:
                    continue
                cone.add(instance)
                cell_name, pins = self.netlist.instances[instance]
                for pin, out in pins.items():
                    if direction(self.cells[cell_name], pin) == "output" and out not in seen:
                        seen.add(out)
                        stack.append(out)
        return cone, seen

    def resimulate(self, overrides):
        """Values of every net downstream of the overridden nets, with those nets forced."""
        changed = dict(overrides)
        cone = set()
        for net in overrides:
            cone |= self.fanout_cone(net)[0]
        for name in self.order:
            if name in cone:
                for net, value in self.eval_instance(name, changed).items():
                    if net not in overrides:
                        changed[net] = value
        for target, source in self.netlist.aliases:
            if source in changed and target not in overrides:
                changed[target] = changed[source]
        return changed


def pin_base(pin):
    return pin.split("[")[0]


def direction(cell, pin):
    return cell.pins.get(pin_base(pin), "input")


_inverted = {}


def flop_inverted(cell, model):
    # The stored bit is taken as the value of D, whatever polarity the cell keeps it in
    if cell.name not in _inverted:
        variables = {pin: 0 for pin in cell.pins if cell.pins[pin] == "input"}
        variables["D"] = MASK
        value = evaluate(model.function(cell.name, cell.next_state), variables)
        _inverted[cell.name] = value == 0
    return _inverted[cell.name]


# PATCH

def popcount(value):
    return bin(value).count("1")


def derive(base, new, ignore, limit, registers):
    base_points = base.observed(ignore)
    new_points = new.observed(ignore)
    missing = sorted(set(new_points) - set(base_points))
    extra = sorted(set(base_points) - set(new_points))
    if missing or extra:
        lines = [f"  only in the new netlist: {key}" for key in missing[:20]]
        lines += [f"  only in the base netlist: {key}" for key in extra[:20]]
        raise SystemExit("netlist_patch: the netlists do not have the same registers, macros and ports\n"
                         + "\n".join(lines))
    differing = {key for key in new_points if base_points[key] != new_points[key]}
    report = [f"observed points: {len(new_points)}, differing: {len(differing)}"]
    report += [f"  differs: {key}" for key in sorted(differing)[:50]]
    if not differing:
        return [], report

    # An added register's input net has no driver in the base, so it takes its new function first
    overrides = {}
    chosen = []
    for register in registers:
        overrides[register["d_net"]] = new.values[register["new_d_net"]]
        chosen.append((register["d_net"], register["new_d_net"], False))
        report.append(f"new register {register['name']} ({register['master']}), input {register['d_net']}")
    if overrides:
        values = base.resimulate(overrides)
        points = base.observed(ignore, values)
        differing = {key for key in new_points if points[key] != new_points[key]}
        report.append(f"  {len(differing)} points left")

    by_value = signatures(base)

    # new nets that no base net carries, in the fan-in of the differing points
    new_nets = set()
    stack = [observed_net(new, key) for key in differing]
    stack = [net for group in stack for net in group]
    seen = set(stack)
    while stack:
        net = stack.pop()
        value = new.values.get(net)
        if value is None or value in by_value or value ^ MASK in by_value:
            continue
        new_nets.add(net)
        source = new.driver.get(net)
        if source is None or source[0] == "<port>":
            continue
        if source[0] == "<alias>":
            inputs = [source[1]]
        else:
            instance, _pin = source
            if new.kind[instance] != "comb":
                continue
            cell_name, pins = new.netlist.instances[instance]
            inputs = [n for p, n in pins.items() if direction(new.cells[cell_name], p) == "input"]
        for net_in in inputs:
            if net_in not in seen:
                seen.add(net_in)
                stack.append(net_in)
    report.append(f"new functions in their fan-in: {len(new_nets)}")

    base_nets = [net for net in base.values if not net.startswith("1'b") and base.driver.get(net, ("<port>",))[0]
                 not in ("<port>",)]
    while differing:
        best = None
        # The nets at the differing points and the buffers' inputs behind them are tried besides the nearest
        # nets by value, since a constant that the change replaces is no nearer than any other tie
        direct = set()
        for key in differing:
            for net in observed_net(base, key):
                while net in base_nets and net not in direct:
                    direct.add(net)
                    if not is_buffered(base, net):
                        break
                    instance = base.driver[net][0]
                    net = base.netlist.instances[instance][1].get("A")
        for net in sorted(new_nets):
            target = new.values[net]
            ranked = []
            for candidate in base_nets:
                if candidate in overrides:
                    continue
                value = base.values[candidate]
                distance = popcount(value ^ target)
                ranked.append((distance, 0, candidate))
                ranked.append((WIDTH - distance, 1, candidate))
            ranked.sort()
            ranked = ranked[:limit] + [entry for entry in ranked[limit:] if entry[2] in direct]
            for distance, inverted, candidate in ranked:
                if distance == 0:
                    continue
                trial = dict(overrides)
                trial[candidate] = target ^ MASK if inverted else target
                values = base.resimulate(trial)
                points = base.observed(ignore, values)
                fixed = {key for key in differing if points[key] == new_points[key]}
                broken = {key for key in new_points if key not in differing and points[key] != new_points[key]}
                if not fixed or broken:
                    continue
                size = cone_size(new, net, by_value, base, trial)
                score = (len(fixed), -size, -distance)
                if best is None or score > best[0]:
                    best = (score, net, candidate, inverted, fixed)
        if best is None:
            break
        _score, net, candidate, inverted, fixed = best
        overrides[candidate] = new.values[net] ^ MASK if inverted else new.values[net]
        chosen.append((candidate, net, inverted))
        values = base.resimulate(overrides)
        points = base.observed(ignore, values)
        differing = {key for key in new_points if points[key] != new_points[key]}
        report.append(f"redrive {candidate} with new {net}{' inverted' if inverted else ''}: "
                      f"{len(fixed)} points fixed, {len(differing)} left")
    if differing:
        report += [f"  still differs: {key}" for key in sorted(differing)[:50]]
        raise SystemExit("netlist_patch: no set of redriven nets explains every difference\n" + "\n".join(report))
    return chosen, report


# Base nets by value. A gate's output is preferred over a buffered copy, and a buffered copy over an input port,
# since the base flow buffers every port and holds the port nets.
def signatures(base):
    def rank(net):
        source = base.driver.get(net)
        if source is None or source[0] == "<port>":
            return 2
        return 1 if is_buffered(base, net) else 0

    by_value = {}
    for net, value in base.values.items():
        if net.startswith("1'b"):
            continue
        known = by_value.get(value)
        if known is None or rank(net) < rank(known):
            by_value[value] = net
    return by_value


def is_buffered(model, net):
    source = model.driver.get(net)
    if not source or source[0] in ("<port>", "<alias>"):
        return False
    cell_name = model.netlist.instances[source[0]][0]
    return cell_name.startswith(("BUF", "HB"))


def observed_net(model, key):
    kind, _, rest = key.partition(":")
    if kind == "port":
        return [rest]
    if kind == "in":
        instance, _, pin = rest.partition("/")
        return [model.netlist.instances[instance][1][pin]]
    instance = rest
    cell_name, pins = model.netlist.instances[instance]
    cell = model.cells[cell_name]
    return [net for pin, net in pins.items() if direction(cell, pin) == "input" and pin_base(pin) not in cell.clocks]


def cone_size(new, root, by_value, base, overrides):
    blocked = set()
    for net in overrides:
        blocked |= base.fanout_cone(net)[1]
    count = 0
    stack = [root]
    seen = {root}
    while stack:
        net = stack.pop()
        if net != root and usable(new.values.get(net), by_value, blocked):
            continue
        source = new.driver.get(net)
        if source is None or source[0] in ("<port>", "<alias>") or new.kind[source[0]] != "comb":
            return 10 ** 6
        count += 1
        cell_name, pins = new.netlist.instances[source[0]]
        for pin, net_in in pins.items():
            if direction(new.cells[cell_name], pin) == "input" and net_in not in seen:
                seen.add(net_in)
                stack.append(net_in)
    return count


def usable(value, by_value, blocked):
    if value is None:
        return False
    if value in (0, MASK):
        return True
    net = by_value.get(value)
    return net is not None and net not in blocked


def build(base, new, chosen, tag, inverter, registers):
    """New cells and nets that give each redriven base net its new function."""
    by_value = signatures(base)
    blocked = set()
    for candidate, _net, _inverted in chosen:
        blocked |= base.fanout_cone(candidate)[1]
    cells = []
    connections = []
    nets = []
    redriven = []
    mapped = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"eco_{tag}_{kind}_{counter[0]}"

    def constant(value):
        key = ("const", value)
        if key not in mapped:
            name = new_name("tie")
            net = new_name("net")
            cells.append((name, "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"))
            nets.append(net)
            connections.append((name, "H" if value else "L", net))
            mapped[key] = net
        return mapped[key]

    def realise(net, root_target=None):
        value = new.values[net]
        if root_target is None:
            if value == 0 or value == MASK:
                return constant(1 if value else 0)
            base_net = by_value.get(value)
            if base_net is not None and base_net not in blocked:
                return base_net
            if net in mapped:
                return mapped[net]
            inverse = by_value.get(value ^ MASK)
            if inverse is not None and inverse not in blocked:
                name = new_name("cell")
                out = new_name("net")
                cells.append((name, inverter))
                nets.append(out)
                connections.append((name, "A", inverse))
                connections.append((name, "Y", out))
                mapped[net] = out
                return out
        source = new.driver[net]
        if source[0] == "<alias>":
            return realise(source[1], root_target)
        instance, out_pin = source
        cell_name, pins = new.netlist.instances[instance]
        name = new_name("cell")
        if root_target is None:
            out = new_name("net")
            nets.append(out)
            mapped[net] = out
        else:
            out = root_target
        cells.append((name, cell_name))
        for pin, net_in in pins.items():
            if direction(new.cells[cell_name], pin) == "output":
                if pin == out_pin:
                    connections.append((name, pin, out))
            else:
                connections.append((name, pin, realise(net_in)))
        return out

    inputs = {register["d_net"] for register in registers}
    for register in registers:
        cells.append((register["name"], register["master"]))
        nets += [register["d_net"], register["q_net"]]
        for pin, net in register["pins"].items():
            connections.append((register["name"], pin, net))
    for candidate, net, inverted in chosen:
        if candidate in inputs:
            source = new.driver.get(net)
            if source is None or source[0] in ("<port>", "<alias>") or new.kind[source[0]] != "comb":
                raise SystemExit(f"netlist_patch: the input of a new register, {net}, is no gate output")
            realise(net, root_target=candidate)
            continue
        if inverted:
            middle = realise(net)
            name = new_name("cell")
            cells.append((name, inverter))
            connections.append((name, "A", middle))
            connections.append((name, "Y", candidate))
        else:
            realise(net, root_target=candidate)
        source = base.driver[candidate]
        redriven.append((candidate, source[0], source[1]))
    return cells, nets, connections, redriven


def check(base_path, new_path, cells, hold, ignore, patch, tag):
    """The patched base netlist, simulated again on fresh patterns, gives the new netlist's observed points."""
    base_netlist = read_verilog(base_path)
    redriven_pins = {(instance, pin) for _net, instance, pin in patch["redriven"]}
    for instance, pin in redriven_pins:
        cell_name, pins = base_netlist.instances[instance]
        pins[pin] = f"eco_{tag}_unconnected_{instance}_{pin}"
    for name, master in patch["cells"]:
        base_netlist.instances[name] = (master, {})
    for name, pin, net in patch["connections"]:
        base_netlist.instances[name][1][pin] = net
    patched = Model(base_netlist, cells, hold, salt="check:")
    new = Model(read_verilog(new_path), cells, hold, salt="check:")
    base_points = patched.observed(ignore)
    new_points = new.observed(ignore)
    return sorted(key for key in new_points if base_points.get(key) != new_points[key])


# ADDED REGISTERS
# A register that only the new netlist has is added to the base as the scan twin of its flop, under its own
# name, so that both netlists give it the same state. Its clock and scan pins are left to the ECO stage.

def scan_twin(master):
    match = re.fullmatch(r"DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)", master)
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}" if match else master


def find_registers(base_netlist, new_netlist, cells, patterns, tag):
    registers = []
    for name, (cell_name, pins) in sorted(new_netlist.instances.items()):
        if name in base_netlist.instances or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        cell = cells[cell_name]
        if not cell.state:
            raise SystemExit(f"netlist_patch: {name} matches --new-registers but is no register")
        index = len(registers) + 1
        connected = {}
        clock = None
        for pin, net in pins.items():
            if pin_base(pin) in cell.clocks:
                clock = net
            elif direction(cell, pin) == "output":
                connected[pin] = f"eco_{tag}_q_{index}"
            elif pin == "D":
                connected[pin] = f"eco_{tag}_d_{index}"
                new_d_net = net
            else:
                raise SystemExit(f"netlist_patch: {name} has an input {pin} besides D and its clock")
        if clock is None or clock not in new_netlist.inputs:
            raise SystemExit(f"netlist_patch: {name} is not clocked straight from a clock port")
        if "D" not in connected:
            raise SystemExit(f"netlist_patch: {name} has no D input")
        registers.append({"name": name, "master": scan_twin(cell_name), "pins": connected, "clock": clock,
                          "d_net": connected["D"], "q_net": next(net for pin, net in connected.items() if pin != "D"),
                          "new_d_net": new_d_net})
    unmatched = [pattern for pattern in patterns
                 if not any(fnmatch.fnmatchcase(register["name"], pattern) for register in registers)]
    if unmatched:
        raise SystemExit(f"netlist_patch: no new register matches {' '.join(unmatched)}")
    for register in registers:
        base_netlist.instances[register["name"]] = (register["master"], dict(register["pins"]))
    return registers


# OUTPUT

def tcl_list(items):
    return " \\\n  ".join("{" + " ".join("{" + str(part) + "}" for part in item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the base database")
    parser.add_argument("--new", required=True, help="resynthesised netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that are not compared")
    parser.add_argument("--tag", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--new-registers", nargs="*", default=[],
                        help="registers that only the new netlist has, added by the patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    hold = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        hold[port] = int(value)
    libraries = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]

    base_netlist = read_verilog(args.base)
    new_netlist = read_verilog(args.new)
    wanted = {cell for cell, pins in base_netlist.instances.values() if pins}
    wanted |= {cell for cell, pins in new_netlist.instances.values() if pins}
    wanted |= {args.inverter, "TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"}
    wanted |= {scan_twin(cell) for cell in wanted}
    cells = read_liberty(libraries, wanted)
    unknown = sorted(wanted - set(cells))
    if unknown:
        raise SystemExit(f"netlist_patch: cells without Liberty: {' '.join(unknown[:10])}")

    registers = find_registers(base_netlist, new_netlist, cells, args.new_registers, args.tag)
    base = Model(base_netlist, cells, hold)
    new = Model(new_netlist, cells, hold)
    chosen, report = derive(base, new, args.ignore, args.candidates, registers)
    cells_new, nets, connections, redriven = build(base, new, chosen, args.tag, args.inverter, registers) \
        if chosen else ([], [], [], [])
    patch = {"cells": cells_new, "connections": connections, "redriven": redriven}
    remaining = check(args.base, args.new, cells, hold, args.ignore, patch, args.tag) if chosen else []
    report.append(f"new cells: {len(cells_new)}")
    report += [f"  {name} {master}" for name, master in cells_new]
    report += [f"  redriven net {net} (was driven by {instance}/{pin})" for net, instance, pin in redriven]
    report.append(f"check on fresh patterns: {len(remaining)} observed points differ")
    report += [f"  differs: {key}" for key in remaining[:20]]

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if remaining:
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"set eco_cells {{{tcl_list(cells_new)}}}\n")
        handle.write(f"set eco_nets {{{' '.join('{' + net + '}' for net in nets)}}}\n")
        handle.write(f"set eco_connections {{{tcl_list(connections)}}}\n")
        handle.write(f"set eco_redriven {{{tcl_list(redriven)}}}\n")
        registers_out = [(register["name"], register["clock"]) for register in registers]
        handle.write(f"set eco_registers {{{tcl_list(registers_out)}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
