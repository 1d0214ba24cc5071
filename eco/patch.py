#!/usr/bin/env python3
"""Functional patch of a routed netlist, from the changed modules of two syntheses."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

RANDOM = 16384
DIRECTED = 8192
WIDTH = RANDOM + DIRECTED
MIN_TOGGLES = 16
HELD = {"scan_en": 0}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_R"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class PatchError(Exception):
    pass


class Untoggled(PatchError):
    """Nets that too few states set each way, by the model that holds them."""

    def __init__(self, message, short):
        super().__init__(message)
        self.short = short


# Liberty functions of the cells in use

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells or name not in wanted:
                continue
            cells[name] = parse_cell(group_at(text, match.end() - 1))
    return cells


def group_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise PatchError("unbalanced Liberty group")


def top_level(text):
    kept = []
    depth = 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def parse_cell(body):
    cell = {"pins": {}, "functions": {}, "compiled": {},
            "sequential": bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        attributes = top_level(group_at(body, match.end() - 1))
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", attributes)
        cell["pins"][match.group(1)] = direction.group(1) if direction else "input"
        function = re.search(r"function\s*:\s*\"([^\"]*)\"\s*;", attributes)
        if function:
            cell["functions"][match.group(1)] = function.group(1)
    return cell


def compile_function(text, pins):
    """A Liberty function as a Python function of pin values, all bits at once."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {exclusive()})"
        return left

    def exclusive():
        left = conjunction()
        while peek() == "^":
            take()
            left = f"({left} ^ {conjunction()})"
        return left

    def conjunction():
        left = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            value = f"(m ^ {factor()})"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise PatchError(f"unparsed function {text}")
        elif token == "1":
            value = "m"
        elif token == "0":
            value = "0"
        elif token in pins:
            value = f"v[{token!r}]"
        else:
            raise PatchError(f"unknown pin {token} in function {text}")
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise PatchError(f"unparsed function {text}")
    return eval(f"lambda v, m: {expression}")


# Netlists, as eco/dump.tcl writes them. Hierarchical names get the flat
# netlist's dots, and each instance remembers the kept module it sits in.

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.order = []
        current = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
                elif fields[0] == "inst":
                    name = fields[1].replace("/", ".")
                    current = {"master": fields[2], "location": (int(fields[3]), int(fields[4])),
                               "module": fields[1].rsplit("/", 1)[0] if "/" in fields[1] else None,
                               "pins": {}, "directions": {}}
                    self.insts[name] = current
                    self.order.append(name)
                elif fields[0] == "pin" and current is not None:
                    current["pins"][fields[1]] = fields[3]
                    current["directions"][fields[1]] = fields[2]
                else:
                    raise PatchError(f"unparsed line in {path}: {line.strip()}")
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name in self.order:
            inst = self.insts[name]
            for pin, net in inst["pins"].items():
                if inst["directions"][pin] == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs(self, name):
        inst = self.insts[name]
        return [(pin, net) for pin, net in inst["pins"].items() if inst["directions"][pin] != "OUTPUT"]


def plain(name):
    return name.replace("\\", "")


def random_value():
    """Random bits: half at even odds, a quarter mostly 0, a quarter mostly 1, and
    above them the directed states, at even odds until a state is written there."""
    quarter = RANDOM // 4
    value = random.getrandbits(2 * quarter)
    value |= (random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter)) << (2 * quarter)
    value |= (random.getrandbits(quarter) | random.getrandbits(quarter) | random.getrandbits(quarter)) << (3 * quarter)
    value |= random.getrandbits(DIRECTED) << RANDOM
    return value


def weak(value):
    """Too few states at 0 or at 1 to tell the net from others."""
    ones = value.bit_count()
    return min(ones, WIDTH - ones) < MIN_TOGGLES


class Stimulus:
    """The words of every variable, shared by the models, and the directed states."""

    def __init__(self):
        self.words = {}
        self.written = 0

    def word(self, key):
        if key not in self.words:
            self.words[key] = random_value()
        return self.words[key]

    def write(self, state):
        if self.written == DIRECTED:
            return False
        bit = 1 << (RANDOM + self.written)
        for key, value in state.items():
            word = self.word(key) & ~bit
            self.words[key] = word | bit if value else word
        self.written += 1
        return True


# Directed states. A search back from a net to the variables finds one state
# that sets it, the other variables keeping their random bits.

PATCH_ATTEMPTS = 3
JUSTIFY_STEPS = 20000
JUSTIFY_BRANCHES = 4
JUSTIFY_RESTARTS = 6


def justify(model, target, bit):
    """Variable values that set the target net to the bit, or None."""
    nets = {}
    keys = {}
    trail = []
    steps = 0
    spread = 0.5

    def known(net):
        if net in model.fixed:
            return model.values[net] & 1
        if net in model.leaves:
            key, inverted = model.leaves[net]
            return keys[key] ^ inverted if key in keys else None
        return nets.get(net)

    def undo(mark):
        while len(trail) > mark:
            table, key = trail.pop()
            del table[key]

    def visit(net, bit):
        nonlocal steps
        value = known(net)
        if value is not None:
            return value == bit
        steps += 1
        if steps > JUSTIFY_STEPS:
            raise PatchError("justification step limit")
        if net in model.leaves:
            key, inverted = model.leaves[net]
            keys[key] = bit ^ inverted
            trail.append((keys, key))
            return True
        driver = model.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or model.kind[driver[0]] != "logic":
            return False
        inputs, projections, table, full = model.table(*driver)
        sources = dict(model.netlist.inputs(driver[0]))
        wanted = table if bit else full ^ table
        consistent = full
        free = []
        for pin in inputs:
            value = known(sources[pin]) if pin in sources else 0
            if value is None:
                free.append(pin)
            else:
                consistent &= projections[pin] if value else full ^ projections[pin]
        if consistent & wanted == 0:
            return False
        nets[net] = bit
        trail.append((nets, net))
        mark = len(trail)
        if consistent & ~wanted & full == 0:
            return True

        # Cubes from the likeliest minterms, each cut to the inputs it needs,
        # where an input's odds are those of the random states
        def forced(cube):
            rest = consistent
            for pin, value in cube.items():
                rest &= projections[pin] if value else full ^ projections[pin]
            return rest & ~wanted & full == 0

        odds = {pin: (model.values[sources[pin]].bit_count() + 1) / (WIDTH + 2) for pin in free}

        def likelihood(minterm):
            product = random.random() ** spread
            for pin in free:
                product *= odds[pin] if minterm >> inputs.index(pin) & 1 else 1 - odds[pin]
            return product

        minterms = [index for index in range(full.bit_length()) if (consistent & wanted) >> index & 1]
        minterms.sort(key=likelihood, reverse=True)
        tried = set()
        for minterm in minterms:
            if len(tried) == JUSTIFY_BRANCHES:
                break
            cube = {pin: minterm >> inputs.index(pin) & 1 for pin in free}
            for pin in sorted(free, key=lambda pin: odds[pin] if cube[pin] else 1 - odds[pin], reverse=True):
                trial = {other: value for other, value in cube.items() if other != pin}
                if forced(trial):
                    cube = trial
            signature = tuple(sorted(cube.items()))
            if signature in tried:
                continue
            tried.add(signature)
            hardest = sorted(cube.items(), key=lambda item: odds[item[0]] if item[1] else 1 - odds[item[0]])
            if all(visit(sources[pin], value) for pin, value in hardest):
                return True
            undo(mark)
        undo(mark - 1)
        return False

    # Each restart orders the choices more at random
    for restart in range(JUSTIFY_RESTARTS):
        steps = 0
        spread = 0.5 + restart
        try:
            if visit(target, bit):
                return dict(keys)
        except PatchError:
            pass
        undo(0)
    return None


def excite(short, stimulus, models):
    """Directed states for the short nets, by model, until each takes both values
    in MIN_TOGGLES states. Gives the nets still short."""
    for _ in range(8):
        wanted = []
        for model, nets in short:
            for net in nets:
                ones = model.values[net].bit_count()
                for bit, count in ((1, ones), (0, WIDTH - ones)):
                    if count < MIN_TOGGLES:
                        wanted.append((model, net, bit, min(4, MIN_TOGGLES - count)))
        if not wanted:
            return []
        written = 0
        for model, net, bit, count in wanted:
            for _ in range(count):
                state = justify(model, net, bit)
                if state is None or not stimulus.write(state):
                    break
                written += 1
        if written:
            for model in models:
                model.evaluate()
        short = [(model, [net for net in nets if weak(model.values[net])]) for model, nets in short]
    return [(model, nets) for model, nets in short if nets]


class Model:
    """The value of every net over random register states, inputs and memory outputs."""

    def __init__(self, netlist, cells, stimulus, aliases):
        self.netlist = netlist
        self.cells = cells
        self.stimulus = stimulus
        self.aliases = aliases
        self.mask = (1 << WIDTH) - 1
        self.kind = {name: self.cell_kind(inst["master"]) for name, inst in netlist.insts.items()}
        self.evaluate()

    def cell_kind(self, master):
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith(PHYSICAL) and master not in self.cells:
            return "physical"
        cell = self.cells.get(master)
        if cell is None:
            raise PatchError(f"no Liberty cell {master}")
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("DFFHQN", "SDFH")):
            return "flop"
        if cell["sequential"]:
            raise PatchError(f"sequential cell {master} is not handled")
        return "logic" if cell["functions"] else "physical"

    def variable(self, key, net, inverted=False):
        if key[0] == "reg":
            key = ("reg", self.aliases.get(key[1], key[1]))
        self.leaves[net] = (key, inverted)
        word = self.stimulus.word(key)
        return self.mask ^ word if inverted else word

    def table(self, name, pin):
        """A cell output's truth table, one bit for each combination of its inputs."""
        cell = self.cells[self.netlist.insts[name]["master"]]
        tables = cell.setdefault("tables", {})
        if pin not in tables:
            inputs = sorted(name for name, direction in cell["pins"].items() if direction == "input")
            size = 1 << len(inputs)
            full = (1 << size) - 1
            projections = {name: sum(1 << minterm for minterm in range(size) if minterm >> index & 1)
                           for index, name in enumerate(inputs)}
            if pin not in cell["compiled"]:
                cell["compiled"][pin] = compile_function(cell["functions"][pin], cell["pins"])
            tables[pin] = (inputs, projections, cell["compiled"][pin](projections, full), full)
        return tables[pin]

    def evaluate(self):
        netlist = self.netlist
        self.values = {}
        self.fixed = set()
        self.leaves = {}
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT" and net is not None:
                if name in HELD:
                    self.values[net] = self.mask if HELD[name] else 0
                    self.fixed.add(net)
                else:
                    self.values[net] = self.variable(("port", name), net)
        waiting = defaultdict(list)
        pending = {}
        for name in netlist.order:
            inst = netlist.insts[name]
            kind = self.kind[name]
            if kind == "flop" and "QN" in inst["pins"]:
                self.values[inst["pins"]["QN"]] = self.variable(("reg", plain(name)), inst["pins"]["QN"], True)
            elif kind == "macro":
                for pin, net in inst["pins"].items():
                    if inst["directions"][pin] == "OUTPUT":
                        self.values[net] = self.variable(("macro", plain(name), pin), net)
            elif kind == "gate" and "GCLK" in inst["pins"]:
                self.values[inst["pins"]["GCLK"]] = self.variable(("clock", plain(name)), inst["pins"]["GCLK"])
            elif kind == "logic":
                pending[name] = set(net for pin, net in netlist.inputs(name))
        ready = []
        for name, nets in pending.items():
            for net in nets:
                waiting[net].append(name)
        counts = {}
        for name, nets in pending.items():
            counts[name] = sum(1 for net in nets if net not in self.values)
            if counts[name] == 0:
                ready.append(name)
        for net in list(waiting):
            if net in self.values:
                del waiting[net]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            for net in self.compute(name):
                for load in waiting.pop(net, []):
                    counts[load] -= 1
                    if counts[load] == 0:
                        ready.append(load)
        if done != len(pending):
            stuck = sorted(name for name, count in counts.items() if count > 0)[:5]
            raise PatchError(f"combinational loop or undriven input at {stuck}")

    def compute(self, name):
        inst = self.netlist.insts[name]
        cell = self.cells[inst["master"]]
        values = {pin: 0 for pin, direction in cell["pins"].items() if direction == "input"}
        for pin, net in self.netlist.inputs(name):
            values[pin] = self.values.get(net, 0)
        fixed = all(net in self.fixed for pin, net in self.netlist.inputs(name))
        outputs = []
        for pin, net in inst["pins"].items():
            if inst["directions"][pin] != "OUTPUT":
                continue
            if pin not in cell["compiled"]:
                cell["compiled"][pin] = compile_function(cell["functions"][pin], cell["pins"])
            self.values[net] = cell["compiled"][pin](values, self.mask)
            if fixed:
                self.fixed.add(net)
            outputs.append(net)
        return outputs

    def telling(self, net):
        """A net whose value over the random states tells its function apart."""
        return net in self.fixed or not weak(self.values.get(net, 0))

    def cone(self, nets):
        """The given nets and the logic nets behind them."""
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net is None or net in reached:
                continue
            reached.add(net)
            driver = self.netlist.driver.get(net)
            if driver is not None and driver[0] != "port" and self.kind[driver[0]] == "logic":
                stack.extend(source for pin, source in self.netlist.inputs(driver[0]))
        return reached

    def fanout(self, nets):
        """The given nets and the nets that they reach through logic."""
        reached = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for load, pin in self.netlist.loads.get(net, []):
                if load == "port" or self.kind.get(load) != "logic":
                    continue
                inst = self.netlist.insts[load]
                for out_pin, out_net in inst["pins"].items():
                    if inst["directions"][out_pin] == "OUTPUT" and out_net not in reached:
                        reached.add(out_net)
                        stack.append(out_net)
        return reached

    def short(self, nets):
        """Nets of variables that too few states set each way."""
        return sorted(net for net in nets if net in self.values and not self.telling(net))

    def clock_source(self, name):
        """The clock gate or port behind a register's clock pin, through buffers."""
        net = self.netlist.insts[name]["pins"].get("CLK")
        while net is not None:
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("port", driver[1])
            if self.kind[driver[0]] == "gate":
                return ("gate", plain(driver[0]))
            net = self.netlist.insts[driver[0]]["pins"].get("A")
        return None

    def registers(self):
        return {plain(name): name for name in self.netlist.order if self.kind[name] == "flop"}


# Endpoints: register data, memory inputs, output ports and clock gate
# enables, the last keyed by the first register that each gate clocks

def endpoints(model, inserted):
    netlist = model.netlist
    points = {}
    gates = defaultdict(list)
    for name in netlist.order:
        inst = netlist.insts[name]
        kind = model.kind[name]
        if kind == "flop":
            register = model.aliases.get(plain(name), plain(name))
            points[("reg", register)] = (name, "D")
            source = model.clock_source(name)
            if source and source[0] == "gate":
                gates[source[1]].append(register)
        elif kind == "macro":
            for pin in inst["pins"]:
                if inst["directions"][pin] != "OUTPUT" and pin != "clk":
                    points[("macro", plain(name), pin)] = (name, pin)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not any(fnmatch.fnmatchcase(name, pattern) for pattern in inserted):
            points[("port", name)] = ("port", name)
    names = {plain(name): name for name in netlist.order}
    for gate, registers in gates.items():
        gate_name = names[gate]
        for register in registers:
            points[("enable", register)] = (gate_name, "ENA")
    return points


def point_net(netlist, point):
    if point[0] == "port":
        return netlist.ports[point[1]][1]
    return netlist.insts[point[0]]["pins"].get(point[1])


def differences(model, reference, inserted):
    """Endpoints whose value differs from the reference netlist's, and those it lacks."""
    ours = endpoints(model, inserted)
    theirs = endpoints(reference, inserted)
    changed = []
    for key, point in theirs.items():
        if key not in ours:
            changed.append((key, None))
            continue
        value = model.values.get(point_net(model.netlist, ours[key]), 0)
        if value != reference.values.get(point_net(reference.netlist, point), 0):
            changed.append((key, ours[key]))
    gone = [key for key in ours if key not in theirs]
    return changed, gone


class Patch:
    def __init__(self, base, old, new, target, cells, inserted, stimulus):
        self.base = base
        self.old = old
        self.new = new
        self.target = target
        self.cells = cells
        self.inserted = inserted
        self.stimulus = stimulus
        self.aliases = {}
        self.commands = []
        self.added = []
        self.removed = []
        self.new_flops = []
        self.rewired = set()
        self.count = 0
        self.report = []
        self.mask = (1 << WIDTH) - 1

    def model(self, netlist):
        return Model(netlist, self.cells, self.stimulus, self.aliases)

    # Registers that synthesis merged under another name in one netlist

    def align_registers(self):
        base_registers = self.base_model.registers()
        for model in (self.old_model, self.new_model):
            registers = model.registers()
            others = self.old_model if model is self.new_model else self.new_model
            shared = {name: inst for name, inst in registers.items() if name in base_registers}

            def data(name):
                return model.values[model.netlist.insts[registers[name]]["pins"]["D"]]

            for name in registers:
                if name in base_registers or name in self.aliases or name not in others.registers():
                    continue
                if not model.telling(model.netlist.insts[registers[name]]["pins"]["D"]):
                    raise PatchError(f"the data of register {name} hardly toggles, so its routed register is not found")
                partner = min(shared, key=lambda other: ((data(name) ^ data(other)).bit_count(), other))
                self.aliases[name] = partner
                model.evaluate()
                if data(name) != data(partner):
                    raise PatchError(f"register {name} matches no register of the routed netlist")
                self.report.append(f"register {name} is merged into {partner} in the routed netlist")
        self.old_model.evaluate()
        self.new_model.evaluate()

    # Outputs of the kept modules

    def module_outputs(self, netlist):
        outputs = {}
        for net, (name, pin) in netlist.driver.items():
            if name == "port" or netlist.insts[name]["module"] is None:
                continue
            module = netlist.insts[name]["module"]
            for load in netlist.loads.get(net, []):
                if load[0] == "port" or netlist.insts[load[0]]["module"] != module:
                    outputs[net] = module
                    break
        return outputs

    # Pool of routed nets by value, for reuse. A held port reads as a
    # constant only in the functional mode, and a weak value matches nets of
    # other functions, so neither is reused.

    def make_pool(self, excluded=()):
        self.pool = defaultdict(list)
        for net, value in self.base_model.values.items():
            driver = self.base.driver.get(net)
            if net in excluded or driver is None or not self.base_model.telling(net):
                continue
            if driver[0] == "port":
                if driver[1] not in HELD:
                    self.pool[value].append(net)
            elif self.base_model.kind[driver[0]] in ("logic", "flop", "macro"):
                self.pool[value].append(net)
        self.built = {}

    def location(self, net):
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.base.insts[driver[0]]["location"]

    def nearest(self, nets, place):
        def distance(net):
            where = self.location(net)
            if where is None or place is None:
                return 0
            return abs(where[0] - place[0]) + abs(where[1] - place[1])
        return min(nets, key=lambda net: (distance(net), net))

    def new_name(self, prefix):
        self.count += 1
        return f"{prefix}_{self.count}"

    def build(self, net, place):
        """A routed net with the value of the patched netlist's net, copying gates as needed."""
        if net in self.built:
            return self.built[net]
        value = self.new_model.values[net]
        telling = self.new_model.telling(net)
        if telling and value in self.pool:
            result = self.nearest(self.pool[value], place)
        elif telling and (self.mask ^ value) in self.pool:
            result = self.add_cell(INVERTER, {"A": self.nearest(self.pool[self.mask ^ value], place)}, "Y", place)
        else:
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == "port":
                raise PatchError(f"no routed net carries {net} of the patched netlist")
            kind = self.new_model.kind[driver[0]]
            if kind == "flop" and plain(driver[0]) not in self.base_model.registers():
                result = self.add_flop(driver[0], place)
            elif kind == "logic":
                inputs = {pin: self.build(source, place) for pin, source in self.new.inputs(driver[0])}
                result = self.add_cell(self.new.insts[driver[0]]["master"], inputs, driver[1], place)
            else:
                raise PatchError(f"{net} of the patched netlist comes from {kind} {driver[0]}")
        if telling:
            self.pool[value].append(result)
        self.built[net] = result
        return result

    def add_inst(self, name, master, pins, output, place):
        net = self.new_name("eco_net")
        self.commands.append(f"eco_net {net}")
        self.commands.append(f"eco_cell {{{name}}} {master}")
        inst = {"master": master, "location": place, "module": None,
                "pins": {}, "directions": {}}
        self.base.insts[name] = inst
        self.base.order.append(name)
        self.base_model.kind[name] = self.base_model.cell_kind(master)
        for pin, source in pins.items():
            self.connect(name, pin, source)
        self.commands.append(f"eco_connect {{{name}}} {output} {net}")
        inst["pins"][output] = net
        inst["directions"][output] = "OUTPUT"
        self.base.driver[net] = (name, output)
        self.added.append((name, master))
        return net

    def add_cell(self, master, inputs, output, place):
        return self.add_inst(self.new_name("eco_cell"), master, inputs, output, place)

    def add_flop(self, name, place):
        net = self.add_inst(name, SCAN_FLOP, {}, "QN", place)
        self.new_flops.append(name)
        return net

    def connect(self, name, pin, net):
        inst = self.base.insts[name]
        old = inst["pins"].get(pin)
        if old == net:
            return None
        self.commands.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
        self.rewired.add((name, pin))
        if old is not None:
            self.base.loads[old].remove((name, pin))
        inst["pins"][pin] = net
        inst["directions"][pin] = "INPUT"
        self.base.loads[net].append((name, pin))
        return old

    def sweep(self, net):
        """Remove the gates that drove a net once nothing reads it."""
        if self.base.loads.get(net):
            return
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] not in self.base.insts:
            return
        name = driver[0]
        if self.base_model.kind[name] != "logic":
            return
        inst = self.base.insts[name]
        outputs = [net for pin, net in inst["pins"].items() if inst["directions"][pin] == "OUTPUT"]
        if any(self.base.loads.get(output) for output in outputs):
            return
        self.commands.append(f"eco_remove {{{name}}}")
        self.removed.append((name, inst["master"]))
        for output in outputs:
            del self.base.driver[output]
        sources = self.base.inputs(name)
        for pin, source in sources:
            self.base.loads[source].remove((name, pin))
        del self.base.insts[name]
        self.base.order.remove(name)
        for pin, source in sources:
            self.sweep(source)

    def fanout(self, nets):
        """Nets that the given nets reach through logic."""
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for load, pin in self.base.loads.get(net, []):
                if load == "port" or self.base_model.kind.get(load) != "logic":
                    continue
                inst = self.base.insts[load]
                for out_pin, out_net in inst["pins"].items():
                    if inst["directions"][out_pin] == "OUTPUT" and out_net not in reached:
                        reached.add(out_net)
                        stack.append(out_net)
        return reached

    def follows(self, net, targets):
        """True for a buffer or inverter output whose input is another target net."""
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        inputs = self.base.inputs(driver[0])
        return len(inputs) == 1 and inputs[0][1] in targets and \
            re.match(r"(BUF|HB|INV)", self.base.insts[driver[0]]["master"]) is not None

    def run(self):
        self.base_model = self.model(self.base)
        self.old_model = self.model(self.old)
        self.new_model = self.model(self.new)
        self.align_registers()

        # Directed states for the nets around the kept modules that the
        # random states hardly set, so that their values tell them apart
        short = [(model, model.short(self.kept_region(model))) for model in (self.old_model, self.new_model)]
        left = excite(short, self.stimulus, (self.base_model, self.old_model, self.new_model))
        self.report.append(f"directed states: {self.stimulus.written}, "
                           f"nets around the kept modules still short of {MIN_TOGGLES} states each way: "
                           f"{sum(len(nets) for model, nets in left)}")

        # Kept module outputs whose value changes
        old_outputs = self.module_outputs(self.old)
        new_outputs = self.module_outputs(self.new)
        if set(old_outputs) != set(new_outputs):
            raise PatchError(f"the kept modules' outputs differ: {sorted(set(old_outputs) ^ set(new_outputs))[:5]}")
        if not old_outputs:
            raise PatchError("the boundary netlists keep no module")
        changed = [net for net in sorted(new_outputs)
                   if self.old_model.values[net] != self.new_model.values[net]]
        self.report.append(f"kept module outputs: {len(new_outputs)}, changed: {len(changed)}")

        # Routed nets that carry each changed output's old value, or its inverse
        by_value = defaultdict(list)
        for net, value in self.base_model.values.items():
            by_value[value].append(net)
        targets = {}
        for output in changed:
            value = self.old_model.values[output]
            if not self.old_model.telling(output):
                raise PatchError(f"{plain(output)} hardly toggles over the random states, so its routed nets are not found")
            nets = [(net, False) for net in by_value.get(value, [])]
            nets += [(net, True) for net in by_value.get(self.mask ^ value, [])]
            nets = [(net, inverted) for net, inverted in nets
                    if self.base.driver.get(net) and self.base.driver[net][0] != "port"]
            if not nets:
                raise PatchError(f"no routed net carries the old value of {plain(output)}")
            targets[output] = nets
        all_targets = {net for nets in targets.values() for net, inverted in nets}

        # New output logic, built from nets outside the old outputs' fan-out
        self.make_pool(excluded=all_targets | self.fanout(all_targets))
        replacements = {}
        for output in changed:
            loads = [load for net, inverted in targets[output] for load in self.base.loads.get(net, [])
                     if load[0] != "port"]
            place = centroid([self.base.insts[load[0]]["location"] for load in loads])
            replacements[output] = self.build(output, place)

        # Loads of the old outputs onto the new ones. Buffers and inverters
        # between old output nets stay, driven from the new output.
        followers = {net for net in all_targets if self.follows(net, all_targets)}
        moved_from = []
        for output in changed:
            inverse = None
            for net, inverted in targets[output]:
                if net in followers:
                    continue
                for name, pin in list(self.base.loads.get(net, [])):
                    if name == "port":
                        raise PatchError(f"{plain(output)} reaches output port {pin} directly")
                    if name.startswith("eco_cell") or name in self.new_flops:
                        continue
                    source = replacements[output]
                    if inverted:
                        if inverse is None:
                            place = self.base.insts[name]["location"]
                            inverse = self.add_cell(INVERTER, {"A": replacements[output]}, "Y", place)
                        source = inverse
                    self.connect(name, pin, source)
                moved_from.append(net)
                self.report.append(f"  {plain(output)}: loads of {net}{' (inverted)' if inverted else ''} moved")

        # Registers of the kept modules: data of changed and new ones
        self.base_model.evaluate()
        new_points = endpoints(self.new_model, self.inserted)
        for round_number in range(4):
            self.make_pool()
            changed_points, gone = differences(self.base_model, self.new_model, self.inserted)
            if gone:
                raise PatchError(f"the patched netlist lacks {gone[:5]}")
            work = [(key, point) for key, point in changed_points if point is not None]
            if not work:
                break
            old_nets = []
            for key, point in work:
                source = point_net(self.new, new_points[key])
                place = self.base.insts[point[0]]["location"]
                old_nets.append(self.connect(point[0], point[1], self.build(source, place)))
                self.report.append(f"  endpoint {' '.join(plain(part) for part in key)} rebuilt")
            for net in old_nets:
                if net is not None:
                    self.sweep(net)
            self.base_model.evaluate()
        for net in moved_from:
            self.sweep(net)

        # New registers on the clock leaf and scan chain of a neighbour
        for name in self.new_flops:
            self.attach_flop(name)

        # The patched routed netlist against the patched synthesis
        self.base_model.evaluate()
        target_model = self.target_model()
        for reference, label in ((self.new_model, "boundary"), (target_model, "flat")):
            changed_points, gone = differences(self.base_model, reference, self.inserted)
            if changed_points or gone:
                keys = [" ".join(plain(part) for part in key) for key, point in changed_points] + \
                    [" ".join(key) for key in gone]
                raise PatchError(f"{len(keys)} endpoints still differ from the {label} synthesis: {keys[:8]}")

        # The comparison cannot judge a term that no state sets, so every net
        # behind a patched endpoint must take each value in enough states, in
        # all three netlists
        patched = self.patched_endpoints()
        short = []
        for model in (self.base_model, self.new_model, target_model):
            points = endpoints(model, self.inserted)
            nets = model.short(model.cone(point_net(model.netlist, points[key]) for key in patched if key in points))
            if nets:
                short.append((model, nets))
        if short:
            names = [plain(net) for model, nets in short for net in nets]
            raise Untoggled(f"{len(names)} nets behind the {len(patched)} patched endpoints take a value in fewer "
                            f"than {MIN_TOGGLES} of {WIDTH} states, so the comparison cannot judge them: "
                            f"{names[:8]}", short)
        self.report.append(f"every endpoint equals the patched synthesis over {WIDTH} states, "
                           f"{self.stimulus.written} of them directed, and every net behind the {len(patched)} "
                           f"patched endpoints takes each value in {MIN_TOGGLES} states or more")

    def kept_region(self, model):
        """Nets behind the endpoints that the kept modules hold or reach."""
        seeds = set()
        for name in model.netlist.order:
            inst = model.netlist.insts[name]
            if inst["module"] is not None:
                seeds.update(net for pin, net in inst["pins"].items() if inst["directions"][pin] == "OUTPUT")
        reached = model.fanout(seeds)
        points = endpoints(model, self.inserted).values()
        return model.cone(point_net(model.netlist, point) for point in points
                          if point_net(model.netlist, point) in reached)

    def patched_endpoints(self):
        """Endpoints whose pin, or some cell behind it, the patch rewired."""
        cells = {name for name, pin in self.rewired if name in self.base.insts}
        seeds = set()
        for name in cells:
            inst = self.base.insts[name]
            seeds.update(net for pin, net in inst["pins"].items() if inst["directions"][pin] == "OUTPUT")
        reached = seeds | self.fanout(seeds)
        patched = []
        for key, point in endpoints(self.base_model, self.inserted).items():
            if tuple(point) in self.rewired or point_net(self.base, point) in reached:
                patched.append(key)
        return patched

    def target_model(self):
        return self.model(self.target)

    def attach_flop(self, name):
        source = self.new_model.clock_source(name)
        base_registers = self.base_model.registers()
        candidates = []
        for other_plain, other in self.new_model.registers().items():
            if other_plain not in base_registers or self.new_model.clock_source(other) != source:
                continue
            if base_registers[other_plain] in self.new_flops:
                continue
            common = len(common_prefix(other_plain, plain(name)))
            candidates.append((-common, other_plain))
        if not candidates:
            raise PatchError(f"no register of the routed netlist shares the clock of {plain(name)}")
        sibling = base_registers[min(candidates)[1]]
        sibling_inst = self.base.insts[sibling]
        for pin in ("CLK", "SE"):
            self.connect(name, pin, sibling_inst["pins"][pin])
        self.base.insts[name]["location"] = sibling_inst["location"]

        # Scan: the new flop follows its neighbour, ahead of the next scan input
        chain_net, next_point = self.scan_successor(sibling)
        self.connect(name, "SI", chain_net)
        if next_point[0] == "port":
            raise PatchError(f"{plain(sibling)} ends its chain at {next_point[1]}")
        self.connect(next_point[0], next_point[1], self.base.insts[name]["pins"]["QN"])
        self.report.append(f"  new register {plain(name)} on the clock leaf and scan chain of {plain(sibling)}")

    def scan_successor(self, flop):
        """The net and pin where the scan chain leaves a flop, through buffers."""
        net = self.base.insts[flop]["pins"]["QN"]
        for _ in range(16):
            buffers = []
            for name, pin in self.base.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out"):
                        return net, (name, pin)
                    continue
                master = self.base.insts[name]["master"]
                if master == SCAN_FLOP and pin == "SI":
                    return net, (name, pin)
                if re.match(r"(BUF|HB)", master):
                    buffers.append(name)
            if len(buffers) != 1:
                break
            net = self.base.insts[buffers[0]]["pins"]["Y"]
        raise PatchError(f"no scan input follows {plain(flop)}")


def centroid(points):
    if not points:
        return (0, 0)
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def common_prefix(a, b):
    index = 0
    while index < min(len(a), len(b)) and a[index] == b[index]:
        index += 1
    return a[:index]


def placement(patch):
    """New cells at the mean of the cells they connect, refined a few times."""
    names = [name for name, master in patch.added if name not in patch.new_flops]
    base = patch.base
    for _ in range(8):
        for name in names:
            points = []
            for pin, net in base.insts[name]["pins"].items():
                ends = base.loads.get(net, []) + ([base.driver[net]] if net in base.driver else [])
                points += [base.insts[end[0]]["location"] for end in ends
                           if end[0] != "port" and end[0] != name and end[0] in base.insts]
            if points:
                base.insts[name]["location"] = centroid(points)
    return [f"eco_place {{{name}}} {base.insts[name]['location'][0]} {base.insts[name]['location'][1]}"
            for name, master in patch.added]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    parser.add_argument("--old", required=True, help="dump of the base RTL, changed modules kept")
    parser.add_argument("--new", required=True, help="dump of the patched RTL, changed modules kept")
    parser.add_argument("--target", required=True, help="dump of the patched RTL's flat synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that scan rewired")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    sys.setrecursionlimit(20000)

    # A patch whose comparison cannot judge some nets is made again from the
    # start, with directed states for those nets
    try:
        paths = (args.routed, args.old, args.new, args.target)
        stimulus = Stimulus()
        cells = None
        for attempt in range(PATCH_ATTEMPTS):
            netlists = [Netlist(path) for path in paths]
            if cells is None:
                wanted = {inst["master"] for netlist in netlists for inst in netlist.insts.values()}
                cells = read_liberty(args.liberty, wanted | {INVERTER, SCAN_FLOP})
            patch = Patch(*netlists, cells, args.inserted, stimulus)
            try:
                patch.run()
                break
            except Untoggled as error:
                models = [model for model, nets in error.short]
                left = excite(error.short, stimulus, models)
                if attempt == PATCH_ATTEMPTS - 1 or \
                        sum(len(nets) for model, nets in left) == sum(len(nets) for model, nets in error.short):
                    raise
                print(f"patch made again with {stimulus.written} directed states: {error}")
        commands = patch.commands + placement(patch)
    except PatchError as error:
        print(f"FAIL eco patch: {error}")
        return 1

    with open(args.out, "w") as file:
        file.write("\n".join(commands) + "\n")
    masters = defaultdict(int)
    for name, master in patch.added:
        masters[master] += 1
    lines = patch.report + [f"cells added: {len(patch.added)}", f"cells removed: {len(patch.removed)}"]
    lines += [f"  added {count} {master}" for master, count in sorted(masters.items())]
    lines += [f"  removed {plain(name)} {master}" for name, master in patch.removed]
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS eco patch: {len(patch.added)} cells added, {len(patch.removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
