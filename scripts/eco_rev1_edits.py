#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import os
import random
import re
import sys
import time

import numpy


class EcoError(Exception):
    pass


# LIBERTY
# Only the logic views are read: pin directions, output functions, the flip-flop's next state and
# the clock gate's pins. Every corner has the same functions, so the slow corner is read.
LIBRARY_FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
LIBRARY_FLAVOURS = ("RVT", "LVT", "SLVT")
GROUP_START = re.compile(r'\b(pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin: function text
        self.clock_pins = set()
        self.state = None  # (variable, inverse variable)
        self.next_state = None
        self.gate_clock = False
        self.buses = set()

    @property
    def sequential(self):
        return self.state is not None or self.gate_clock

    @property
    def macro(self):
        return not self.sequential and any(function is None for function in self.outputs.values())


def library_paths(platform):
    directory = os.path.join(platform, "lib", "NLDM")
    paths = []
    for family in LIBRARY_FAMILIES:
        for flavour in LIBRARY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise EcoError(f"no slow-corner library of {family} {flavour} in {directory}")
            paths.append(found[0])
    return paths


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cells(text, wanted, cells):
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        if name not in wanted or name in cells:
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        cell = Cell(name)
        cell.gate_clock = "clock_gating_integrated_cell" in body
        groups = list(GROUP_START.finditer(body))
        for number, group in enumerate(groups):
            piece = body[group.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
            kind, label = group.group(1), group.group(2)
            if kind in ("pin", "bus"):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', piece)
                direction = direction.group(1) if direction else ""
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', piece)
                if kind == "bus":
                    cell.buses.add(label)
                if re.search(r'\bclock\s*:\s*true|clock_gate_clock_pin\s*:\s*true', piece):
                    cell.clock_pins.add(label)
                if direction == "input":
                    cell.inputs.append(label)
                elif direction == "output":
                    cell.outputs[label] = function.group(1) if function else None
            elif kind == "ff":
                variables = [word.strip() for word in label.split(",")]
                cell.state = (variables[0], variables[1])
                cell.next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', piece).group(1)
                clocked = re.search(r'\bclocked_on\s*:\s*"([^"]*)"', piece).group(1)
                cell.clock_pins.update(re.findall(r'\w+', clocked))
            elif kind == "latch":
                raise EcoError(f"cell {name}: latches are not modelled")
        cells[name] = cell


def read_liberty(platform, wanted):
    cells = {}
    for path in library_paths(platform):
        text = read_text(path)
        parse_cells(text, wanted, cells)
    for name in sorted(set(wanted) - set(cells)):
        path = os.path.join(platform, "lib", "NLDM", f"{name}.lib")
        if os.path.exists(path):
            parse_cells(read_text(path), {name}, cells)
    return cells


def compile_function(text, names):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "M", re.sub(r"\b0\b", "0", expression))
    for word in re.findall(r"[A-Za-z_]\w*", expression):
        if word != "M" and word not in names:
            raise EcoError(f"function '{text}' uses {word}, which is not a pin")
    return eval(f"lambda {', '.join(list(names) + ['M'])}: ({expression}) & M")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins  # pin or pin[bit]: net name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
        tokens = TOKEN.findall(text)
        ranges = {}
        position = 0
        count = len(tokens)
        while position < count and tokens[position] != "module":
            position += 1
        while position < count and tokens[position] != ";":
            position += 1
        position += 1
        while position < count:
            word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                bits = None
                if words and words[0] == "[":
                    bits = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if bits:
                        ranges[name] = bits
                    expanded = self.expand_bits(name, bits)
                    if word == "input":
                        self.inputs.extend(expanded)
                    elif word == "output":
                        self.outputs.extend(expanded)
                    elif word == "inout":
                        raise EcoError(f"{path}: inout port {name}")
                position = end + 1
                continue
            if word == "assign":
                raise EcoError(f"{path}: assign statements are not read")
            cell_name = word
            instance_name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise EcoError(f"{path}: cannot read instance {instance_name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise EcoError(f"{path}: cannot read a pin of {instance_name}")
                pin = tokens[position + 1]
                position += 3
                depth = 1
                start = position
                while depth:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                    position += 1
                bits = self.expression_bits(tokens[start:position - 1], ranges)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            position += 1
            if tokens[position] != ";":
                raise EcoError(f"{path}: no semicolon after instance {instance_name}")
            position += 1
            self.instances[instance_name] = Instance(instance_name, cell_name, pins)

    @staticmethod
    def expand_bits(name, bits):
        if not bits:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression_bits(self, words, ranges):
        if not words:
            return [None]
        if words[0] == "{":
            bits = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    bits.extend(self.expression_bits(part, ranges))
                    part = []
                else:
                    part.append(word)
            bits.extend(self.expression_bits(part, ranges))
            return bits
        if re.match(r"\d+'", words[0]):
            width, value = re.match(r"(\d+)'([bBhHdDoO])(.*)", words[0]).group(1, 3)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[words[0].split("'")[1][0].lower()]
            number = int(value.replace("_", ""), base)
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]
        name = words[0].lstrip("\\")
        if len(words) == 1:
            return self.expand_bits(name, ranges.get(name))
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            return self.expand_bits(name, (int(words[2]), int(words[4])))
        raise EcoError(f"{self.path}: cannot read connection {' '.join(words)}")


# MODEL
# A netlist becomes a list of gates in evaluation order over named sources: input ports, the state
# of each flip-flop (its internal variable, matched by instance name), the outputs of macros and
# clock gates, and constants. Compared points are each flip-flop's next state, each clock gate's
# and macro's non-clock inputs and each output port.
class Model:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = dict(constants)
        self.build()

    def build(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = {}
        self.sources = {}  # net: source name
        self.gates = []  # (instance, output pin, function, input nets, output net)
        self.points = {}  # point name: (function, input nets)
        self.flops = {}
        for port in netlist.inputs:
            self.sources[port] = port
            self.driver[port] = ("<port>", port)
        for port in netlist.outputs:
            self.points[f"port {port}"] = (None, [port])
        pending = []
        for instance in netlist.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise EcoError(f"{netlist.path}: no Liberty cell {instance.cell} for {instance.name}")
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in cell.outputs or pin in cell.outputs:
                    if net in self.driver:
                        raise EcoError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
            if cell.state:
                state, inverse = cell.state
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", cell.next_state)))
                next_state = compile_function(cell.next_state, names)
                data = [pin for pin in cell.inputs if pin not in cell.clock_pins]
                self.flops[instance.name] = instance
                self.points[f"flop {instance.name}"] = (
                    lambda values, M, function=next_state, pins=names: function(*[values[pin] for pin in pins], M),
                    [(pin, instance.pins.get(pin)) for pin in data])
                for pin, function in cell.outputs.items():
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    if function.strip() == state:
                        self.sources[net] = (f"state {instance.name}", False)
                    elif function.strip() == inverse:
                        self.sources[net] = (f"state {instance.name}", True)
                    else:
                        raise EcoError(f"cell {cell.name}: output {pin} is '{function}'")
            elif cell.gate_clock or cell.macro:
                for pin in instance.pins:
                    net = instance.pins[pin]
                    if net is None:
                        continue
                    base = pin.split("[")[0]
                    if base in cell.outputs:
                        self.sources[net] = f"output {instance.name}/{pin}"
                    elif base not in cell.clock_pins:
                        self.points[f"input {instance.name}/{pin}"] = (None, [net])
            else:
                for pin, function in cell.outputs.items():
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    compiled = compile_function(function, cell.inputs)
                    pending.append((instance.name, pin, compiled, [instance.pins.get(name) for name in cell.inputs], net))
        for gate in pending:
            if None in gate[3]:
                raise EcoError(f"{netlist.path}: {gate[0]} has an open input")
        self.gates = self.order(pending)

    def order(self, pending):
        by_net = {gate[4]: gate for gate in pending}
        done = set(self.sources) | set(self.constants)
        ordered = []
        state = {}
        for gate in pending:
            if gate[4] in done:
                continue
            stack = [(gate, 0)]
            while stack:
                current, index = stack.pop()
                if index == 0:
                    if current[4] in done:
                        continue
                    if state.get(current[4]) == 1:
                        raise EcoError(f"{self.netlist.path}: combinational loop through {current[4]}")
                    state[current[4]] = 1
                inputs = current[3]
                while index < len(inputs) and (inputs[index] in done or inputs[index] not in by_net):
                    if inputs[index] not in done and inputs[index] not in by_net and not inputs[index].startswith("<const"):
                        raise EcoError(f"{self.netlist.path}: net {inputs[index]} has no driver")
                    index += 1
                if index < len(inputs):
                    stack.append((current, index + 1))
                    stack.append((by_net[inputs[index]], 0))
                else:
                    done.add(current[4])
                    state[current[4]] = 2
                    ordered.append(current)
        return ordered

    def variables(self):
        names = set()
        for source in self.sources.values():
            names.add(source[0] if isinstance(source, tuple) else source)
        return names

    def evaluate(self, values, M, gates=None, sources=None):
        # values holds a value for each source variable; returns the value of every net
        nets = {}
        for net in (self.sources if sources is None else sources):
            source = self.sources[net]
            if isinstance(source, tuple):
                value = values.get(source[0], 0)
                nets[net] = (~value & M) if source[1] else value
            else:
                nets[net] = values.get(source, 0)
        for net, value in self.constants.items():
            nets[net] = M if value else 0
        nets["<const0>"] = 0
        nets["<const1>"] = M
        for name, pin, function, inputs, output in (self.gates if gates is None else gates):
            nets[output] = function(*[nets[net] for net in inputs], M)
        return nets

    def point_values(self, nets, M, names):
        result = {}
        for name in names:
            function, inputs = self.points[name]
            if function is None:
                result[name] = nets[inputs[0]]
            else:
                result[name] = function({pin: nets[net] if net else 0 for pin, net in inputs}, M)
        return result

    def cone(self, nets):
        # gates of the fan-in cone of nets, in evaluation order, and the source variables it reads
        by_net = {gate[4]: gate for gate in self.gates}
        seen = set()
        variables = set()
        todo = [net for net in nets if net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in by_net:
                todo.extend(by_net[net][3])
            elif net in self.sources:
                source = self.sources[net]
                variables.add(source[0] if isinstance(source, tuple) else source)
        gates = [gate for gate in self.gates if gate[4] in seen]
        sources = [net for net in seen if net in self.sources]
        return gates, variables, sources

    def supports(self, universe):
        # structural support of every net as a bit mask over universe's variable order
        index = {name: position for position, name in enumerate(universe)}
        masks = {}
        for net, source in self.sources.items():
            name = source[0] if isinstance(source, tuple) else source
            masks[net] = 1 << index[name] if name in index else 0
        for net in self.constants:
            masks[net] = 0
        for _, _, _, inputs, output in self.gates:
            mask = 0
            for net in inputs:
                mask |= masks.get(net, 0)
            masks[output] = mask
        return masks


# STIMULUS
# Random words with a bias per pass, so that wide AND and OR terms are exercised: a pass draws
# each bit with probability 1/2, 1/8, 7/8, 1/32 or 31/32.
BIASES = (0, 2, -2, 4, -4)


def random_word(generator, width, bias):
    word = generator.getrandbits(width)
    for _ in range(abs(bias)):
        word = word & generator.getrandbits(width) if bias > 0 else word | generator.getrandbits(width)
    return word


def random_values(generator, variables, width, bias):
    return {name: random_word(generator, width, bias) for name in sorted(variables)}


def projection(position, count):
    # truth table column of variable position over count variables, as an integer
    size = 1 << count
    if position < 3:
        byte = (0xAA, 0xCC, 0xF0)[position]
        return int.from_bytes(bytes([byte]) * max(1, size // 8), "little") & ((1 << size) - 1)
    block = 1 << (position - 3)
    return int.from_bytes((b"\x00" * block + b"\xff" * block) * (size // (16 * block)), "little")


def lanes(values, positions):
    # new values whose lane k is bit positions[k] of values
    result = {}
    for name, word in values.items():
        lane_word = 0
        for lane, position in enumerate(positions):
            lane_word |= ((word >> position) & 1) << lane
        result[name] = lane_word
    return result


def bit_positions(word, limit):
    positions = []
    while word and len(positions) < limit:
        low = word & -word
        positions.append(low.bit_length() - 1)
        word ^= low
    return positions


# COMPARISON
def compared_points(release, revision, spares):
    points = set(release.points) & set(revision.points)
    extra = sorted(set(release.points) - set(revision.points))
    missing = sorted(set(revision.points) - set(release.points))
    # The scan outputs end the chains in the layout and are tied low in the RTL.
    points = sorted(point for point in points if not point.startswith("port scan_out"))
    unexplained = [point for point in extra if point.split()[1].split("/")[0] not in spares
                   and not release_clock_gate(release, point)]
    if missing or unexplained:
        raise EcoError(f"points of one netlist only: revision 1 {missing[:5]}, release {unexplained[:5]}")
    return points, extra


def release_clock_gate(model, point):
    kind, name = point.split(" ", 1)
    instance = model.netlist.instances.get(name.split("/")[0])
    return kind == "input" and instance is not None and model.cells[instance.cell].gate_clock


def compare(release, revision, points, seed, width, passes=BIASES):
    generator = random.Random(seed)
    variables = release.variables() | revision.variables()
    mask = (1 << width) - 1
    differences = {}
    for bias in passes:
        values = random_values(generator, variables, width, bias)
        release_nets = release.evaluate(values, mask)
        revision_nets = revision.evaluate(values, mask)
        left = release.point_values(release_nets, mask, points)
        right = revision.point_values(revision_nets, mask, points)
        for point in points:
            if left[point] != right[point]:
                differences[point] = differences.get(point, 0) + bin(left[point] ^ right[point]).count("1")
    return differences


# PATCH PIN
# The changed register's next state is rectified at one pin: either an input of the cell that
# drives its data pin, which keeps the rest of that cell (enable, hold) as it is, or the data pin
# itself. With the pin forced to 0 and to 1, the pin can carry the new logic if revision 1's next
# state is one of the two in every vector; where the two differ, revision 1's value fixes the
# pin's value. The change must only add ones to the pin's old value (the pin becomes old OR
# term) or only remove them (old AND NOT term).
class Register:
    def __init__(self, name):
        self.name = name


def register_setup(release, revision, name):
    register = Register(name)
    flop = release.netlist.instances[name]
    cell = release.cells[flop.cell]
    register.flop = flop
    register.data_pins = [pin for pin in cell.inputs if pin not in cell.clock_pins]
    register.revision_flop = revision.netlist.instances[name]
    revision_cell = revision.cells[register.revision_flop.cell]
    revision_pins = [pin for pin in revision_cell.inputs if pin not in revision_cell.clock_pins]
    register.release_cone = release.cone([flop.pins.get(pin) for pin in register.data_pins])
    register.revision_cone = revision.cone([register.revision_flop.pins.get(pin) for pin in revision_pins])
    by_net = {gate[4]: gate for gate in release.gates}
    register.candidates = []
    for pin in register.data_pins:
        net = flop.pins.get(pin)
        gate = by_net.get(net)
        if gate is None:
            continue
        register.candidates.extend((gate, position) for position in range(len(gate[3])))
        register.candidates.append((("<data>", pin), None))
    return register


def next_states(release, revision, register, values, mask, candidate):
    # release next state with the candidate pin at 0 and at 1, its old value, and revision 1's
    release_nets = release.evaluate(values, mask, register.release_cone[0], register.release_cone[2])
    revision_nets = revision.evaluate(values, mask, register.revision_cone[0], register.revision_cone[2])
    target = revision.point_values(revision_nets, mask, [f"flop {register.name}"])[f"flop {register.name}"]
    function, inputs = release.points[f"flop {register.name}"]
    data = {pin: release_nets[net] if net else 0 for pin, net in inputs}
    gate, position = candidate
    if position is None:
        pin = gate[1]
        old = data[pin]
        forced = []
        for value in (0, mask):
            data[pin] = value
            forced.append(function(data, mask))
        data[pin] = old
    else:
        name, output_pin, gate_function, gate_inputs, output = gate
        arguments = [release_nets[net] for net in gate_inputs]
        old = arguments[position]
        data_pin = next(pin for pin, net in inputs if net == output)
        forced = []
        for value in (0, mask):
            arguments[position] = value
            data[data_pin] = gate_function(*arguments, mask)
            forced.append(function(data, mask))
    return forced[0], forced[1], old, target


def classify(forced_low, forced_high, old, target, mask):
    infeasible = (target ^ forced_low) & (target ^ forced_high)
    care = forced_low ^ forced_high
    required = ~(target ^ forced_high) & mask
    adds = care & ~old & required & mask
    removes = care & old & ~required & mask
    return infeasible, care, required, adds, removes


def choose_patch(release, revision, register, seed, width):
    generator = random.Random(seed)
    variables = register.release_cone[1] | register.revision_cone[1]
    mask = (1 << width) - 1
    results = []
    for candidate in register.candidates:
        results.append({"candidate": candidate, "infeasible": 0, "adds": 0, "removes": 0, "care": 0})
    starts = []
    for bias in BIASES:
        values = random_values(generator, variables, width, bias)
        for result in results:
            low, high, old, target = next_states(release, revision, register, values, mask, result["candidate"])
            infeasible, care, required, adds, removes = classify(low, high, old, target, mask)
            result["infeasible"] |= infeasible != 0
            result["adds"] += bin(adds).count("1")
            result["removes"] += bin(removes).count("1")
            result["care"] += bin(care).count("1")
        starts.append(values)
    feasible = [result for result in results if not result["infeasible"] and (result["adds"] or result["removes"])]
    feasible = [result for result in feasible if not (result["adds"] and result["removes"])]
    if not feasible:
        raise EcoError(f"{register.name}: no input of its data pin's driver, nor the data pin, can carry the change")
    # an input of the driver before the data pin; then the pin that changes in the fewest vectors
    feasible.sort(key=lambda result: (result["candidate"][1] is None, result["adds"] + result["removes"]))
    chosen = feasible[0]
    register.patch = chosen["candidate"]
    register.mode = "or" if chosen["adds"] else "and-not"
    register.patch_counts = chosen
    register.seed_values = starts
    return chosen


def patch_pin(release, register):
    gate, position = register.patch
    if position is None:
        return register.flop.name, gate[1]
    instance = release.netlist.instances[gate[0]]
    cell = release.cells[instance.cell]
    return gate[0], cell.inputs[position]


def term_sets(release, revision, register, values, mask):
    low, high, old, target = next_states(release, revision, register, values, mask, register.patch)
    infeasible, care, required, adds, removes = classify(low, high, old, target, mask)
    if infeasible:
        raise EcoError(f"{register.name}: revision 1's next state cannot be reached at the patch pin")
    if register.mode == "or":
        on = care & ~old & required & mask
        off = care & ~old & ~required & mask
        wrong = removes
    else:
        on = care & old & ~required & mask
        off = care & old & required & mask
        wrong = adds
    if wrong:
        raise EcoError(f"{register.name}: the change at the patch pin both adds and removes ones")
    return on, off


# SUPPORT OF THE TERM
# The term is 1 where the pin must change and 0 where it must keep an old 0 (or 1); elsewhere it
# is free. From each vector in which the term is 1, variables are flipped one at a time while it
# stays 1, which walks to a vector where few inputs hold it; a variable whose flip then turns it
# to 0 is in its support. Lanes run in parallel, each in its own random order.
def term_support(release, revision, register, seed, lane_count=64):
    generator = random.Random(seed)
    variables = sorted((register.release_cone[1] | register.revision_cone[1]) - set(release.constants))
    starts = []
    for values in register.seed_values:
        width = max(word.bit_length() for word in values.values())
        mask = (1 << width) - 1
        on, off = term_sets(release, revision, register, values, mask)
        for position in bit_positions(on, lane_count):
            starts.append((values, position))
    if not starts:
        raise EcoError(f"{register.name}: no random vector sets the term")
    chosen = [starts[index % len(starts)] for index in range(lane_count)]
    mask = (1 << lane_count) - 1
    current = {name: 0 for name in variables}
    for lane, (values, position) in enumerate(chosen):
        for name in variables:
            current[name] |= ((values.get(name, 0) >> position) & 1) << lane
    orders = [generator.sample(variables, len(variables)) for _ in range(lane_count)]
    for step in range(len(variables)):
        flips = {}
        for lane in range(lane_count):
            name = orders[lane][step]
            flips[name] = flips.get(name, 0) | (1 << lane)
        trial = dict(current)
        for name, flip in flips.items():
            trial[name] ^= flip
        on, off = term_sets(release, revision, register, trial, mask)
        for name, flip in flips.items():
            current[name] ^= flip & on
    on, off = term_sets(release, revision, register, current, mask)
    if on != mask:
        raise EcoError(f"{register.name}: the walk left the term")
    support = []
    for name in variables:
        trial = dict(current)
        trial[name] ^= mask
        on, off = term_sets(release, revision, register, trial, mask)
        if off:
            support.append(name)
    for name in sorted(register.revision_cone[1] - register.release_cone[1] - set(release.constants)):
        if name not in support:
            support.append(name)
    register.support = support
    register.backgrounds = [{name: (current[name] >> lane) & 1 for name in variables} for lane in range(lane_count)]
    return support


# TERM TABLE
# The term over its support, all assignments, on several backgrounds for the other variables (the
# walk's end vectors, then random ones). Points where the term is free on every background are
# set to 0. A point that is 1 on one background and 0 on another shows a variable missing from
# the support: a path of single flips from the one background to the other finds it, and the
# table is made again.
CHUNK_BITS = 18


def exhaustive_values(support, chunk, low_count):
    values = {}
    size = 1 << low_count
    mask = (1 << size) - 1
    for position, name in enumerate(support):
        if position < low_count:
            values[name] = projection(position, low_count)
        else:
            values[name] = mask if (chunk >> (position - low_count)) & 1 else 0
    return values, mask


def term_tables(release, revision, register, support, backgrounds):
    count = len(support)
    low_count = min(count, CHUNK_BITS)
    size = 1 << low_count
    tables = []
    for background in backgrounds:
        on_table = 0
        off_table = 0
        for chunk in range(1 << (count - low_count)):
            values, mask = exhaustive_values(support, chunk, low_count)
            full = {name: (mask if bit else 0) for name, bit in background.items()}
            full.update(values)
            on, off = term_sets(release, revision, register, full, mask)
            on_table |= on << (chunk * size)
            off_table |= off << (chunk * size)
        tables.append((on_table, off_table))
    return tables


def missing_variables(release, revision, register, support, point, first, second, generator):
    start = dict(first)
    end = dict(second)
    for position, name in enumerate(support):
        start[name] = end[name] = (point >> position) & 1
    differing = [name for name in sorted(start) if start[name] != end.get(name, 0)]
    generator.shuffle(differing)
    lane_count = len(differing) + 1
    values = {name: 0 for name in start}
    for lane in range(lane_count):
        current = dict(start)
        for name in differing[:lane]:
            current[name] = end[name]
        for name, bit in current.items():
            values[name] |= bit << lane
    mask = (1 << lane_count) - 1
    on, off = term_sets(release, revision, register, values, mask)
    first_off = (off & -off).bit_length() - 1
    last_on = max(lane for lane in range(first_off) if (on >> lane) & 1)
    return differing[last_on:first_off]


def term_table(release, revision, register, seed, background_count=8, rounds=40):
    generator = random.Random(seed)
    variables = sorted((register.release_cone[1] | register.revision_cone[1]) - set(release.constants))
    backgrounds = register.backgrounds[:background_count // 2]
    while len(backgrounds) < background_count:
        backgrounds.append({name: generator.getrandbits(1) for name in variables})
    support = list(register.support)
    for _ in range(rounds):
        tables = term_tables(release, revision, register, support, backgrounds)
        on_table = 0
        off_table = 0
        for on, off in tables:
            on_table |= on
            off_table |= off
        conflict = on_table & off_table
        if not conflict:
            break
        point = (conflict & -conflict).bit_length() - 1
        first = next(index for index, (on, off) in enumerate(tables) if (on >> point) & 1)
        second = next(index for index, (on, off) in enumerate(tables) if (off >> point) & 1)
        added = missing_variables(release, revision, register, support, point, backgrounds[first], backgrounds[second],
                                  generator)
        if not added:
            raise EcoError(f"{register.name}: the term is not a function of {support}")
        support.extend(added)
    else:
        raise EcoError(f"{register.name}: no support found for the term in {rounds} rounds")
    # A variable goes where the term can ignore it: no point is 1 with it at one value and 0 with
    # it at the other. The flips of the search can bring in variables that only make it free.
    on_function = Function.from_word(on_table, support)
    off_function = Function.from_word(off_table, support)
    for name in list(support):
        on_low, on_high = on_function.cofactor(name, 0), on_function.cofactor(name, 1)
        off_low, off_high = off_function.cofactor(name, 0), off_function.cofactor(name, 1)
        if not (on_low.table & off_high.table).any() and not (on_high.table & off_low.table).any():
            on_function = Function(on_low.names, on_low.table | on_high.table)
            off_function = Function(off_low.names, off_low.table | off_high.table)
    register.support = sorted(on_function.names)
    register.free_points = int((~(on_function.table | off_function.table)).sum())
    return on_function


# FUNCTIONS OVER A SUPPORT
# A truth table as a boolean array with one axis per variable.
class Function:
    def __init__(self, names, table):
        self.names = tuple(names)
        self.table = table

    @classmethod
    def from_word(cls, word, support):
        count = len(support)
        size = 1 << count
        data = word.to_bytes(max(1, size // 8), "little")
        bits = numpy.unpackbits(numpy.frombuffer(data, dtype=numpy.uint8), bitorder="little")[:size].astype(bool)
        return cls(tuple(reversed(support)), bits.reshape((2,) * count) if count else bits.reshape(()))

    def axes(self, names):
        return tuple(self.names.index(name) for name in names)

    def cofactor(self, name, value):
        axis = self.names.index(name)
        return Function(self.names[:axis] + self.names[axis + 1:], numpy.take(self.table, value, axis=axis))

    def exists(self, names):
        if not names:
            return self
        kept = tuple(name for name in self.names if name not in names)
        return Function(kept, self.table.any(axis=self.axes(names)))

    def forall(self, names):
        if not names:
            return self
        kept = tuple(name for name in self.names if name not in names)
        return Function(kept, self.table.all(axis=self.axes(names)))

    def reduced(self):
        function = self
        for name in list(self.names):
            low = function.cofactor(name, 0)
            high = function.cofactor(name, 1)
            if numpy.array_equal(low.table, high.table):
                function = low
        return function

    def canonical(self):
        order = sorted(self.names)
        table = numpy.transpose(self.table, self.axes(order)) if order else self.table
        return Function(order, numpy.ascontiguousarray(table))

    def key(self):
        canonical = self.canonical()
        return canonical.names, numpy.packbits(canonical.table.reshape(-1)).tobytes()

    def complement(self):
        return Function(self.names, ~self.table)

    def constant(self):
        return not self.table.any() or self.table.all()


def relation(function, first, second):
    # the kind of the lowest common gate of two variables in a read-once AND/OR formula
    low_low = function.cofactor(first, 0).cofactor(second, 0).table
    low_high = function.cofactor(first, 0).cofactor(second, 1).table
    high_low = function.cofactor(first, 1).cofactor(second, 0).table
    high_high = function.cofactor(first, 1).cofactor(second, 1).table
    is_and = numpy.array_equal(low_low & high_high, low_high & high_low)
    is_or = numpy.array_equal(low_low | high_high, low_high | high_low)
    if is_and == is_or:
        return None
    return "and" if is_and else "or"


def components(names, joined):
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for first, second in joined:
        parent[root(first)] = root(second)
    groups = {}
    for name in names:
        groups.setdefault(root(name), []).append(name)
    return sorted(groups.values(), key=lambda group: sorted(group))


# EXISTING NETS
# Every release net whose structural support lies in the terms' supports is evaluated over all
# assignments of its own support, so that a net is reused only where it carries a needed term
# exactly. Nets of spare cells, ties and clocks are left out.
class Library:
    def __init__(self):
        self.by_key = {}
        self.function_of = {}

    def add(self, net, function):
        function = function.reduced()
        if not function.names or function.constant():
            return
        self.function_of[net] = function
        self.by_key.setdefault(function.key(), []).append(net)

    def nets(self, function):
        positive = self.by_key.get(function.key(), [])
        negative = self.by_key.get(function.complement().key(), [])
        return sorted(positive), sorted(negative)


def existing_nets(release, support_names, excluded_nets, limit=22):
    universe = sorted(release.variables())
    masks = release.supports(universe)
    index = {name: position for position, name in enumerate(universe)}
    allowed = 0
    for name in support_names:
        allowed |= 1 << index[name]
    library = Library()
    for net, mask in sorted(masks.items()):
        if not mask or mask & ~allowed or net in excluded_nets or net.startswith("<const"):
            continue
        names = [universe[position] for position in range(len(universe)) if (mask >> position) & 1]
        if len(names) > limit:
            continue
        gates, variables, sources = release.cone([net])
        values = {}
        size = 1 << len(names)
        for position, name in enumerate(names):
            values[name] = projection(position, len(names))
        nets = release.evaluate(values, (1 << size) - 1, gates, sources)
        library.add(net, Function.from_word(nets[net], names))
    return library


# TERM TREE
# The term is split into a read-once tree of AND and OR nodes, by the kind of the lowest common
# gate of each pair of its variables. At every node an existing net that carries the node's
# function, or its inverse, ends the split; at an n-ary node a net may also carry the AND (or OR)
# of several of its blocks, and the cover with the fewest gates is kept.
class Leaf:
    kind = "leaf"

    def __init__(self, function, positive, negative, label=None):
        self.function = function
        self.positive = positive
        self.negative = negative
        self.label = label

    def negated(self):
        return Leaf(self.function.complement() if self.function else None, self.negative, self.positive, self.label)


class Node:
    def __init__(self, kind, parts):
        self.kind = kind
        self.parts = parts

    def negated(self):
        return Node("or" if self.kind == "and" else "and", [part.negated() for part in self.parts])


def build_tree(function, library):
    function = function.reduced()
    positive, negative = library.nets(function)
    if positive or negative:
        return Leaf(function, positive, negative)
    names = function.names
    if len(names) < 2:
        raise EcoError(f"no net carries the variable {names}")
    # a pair that is neither (inside a multiplexer, say) stays in one block either way
    joined = {"and": [], "or": [], None: []}
    for first, second in itertools.combinations(names, 2):
        joined[relation(function, first, second)].append((first, second))
    and_blocks = components(names, joined["or"] + joined[None])
    or_blocks = components(names, joined["and"] + joined[None])
    if len(and_blocks) > 1:
        kind, blocks, quantify = "and", and_blocks, Function.exists
    elif len(or_blocks) > 1:
        kind, blocks, quantify = "or", or_blocks, Function.forall
    else:
        raise EcoError(f"no net carries the term over {names}, and it splits into neither an AND nor an OR")
    children = []
    for block in blocks:
        others = [name for name in names if name not in block]
        children.append(build_tree(quantify(function, others), library))

    # nets that carry several blocks at once
    block_of = {name: number for number, block in enumerate(blocks) for name in block}
    options = {1 << number: child for number, child in enumerate(children)}
    full = (1 << len(blocks)) - 1
    for key in library.by_key:
        key_names = key[0]
        if not set(key_names) <= set(names):
            continue
        mask = 0
        for name in key_names:
            mask |= 1 << block_of[name]
        covered = [name for number, block in enumerate(blocks) if (mask >> number) & 1 for name in block]
        if len(covered) != len(key_names) or bin(mask).count("1") < 2 or mask == full or mask in options:
            continue
        sub = quantify(function, [name for name in names if name not in key_names]).reduced()
        positive, negative = library.nets(sub)
        if positive or negative:
            options[mask] = Leaf(sub, positive, negative)

    # fewest gates: each part costs its own gates, and joining m parts costs m - 1 gates
    best = {0: (0, [])}
    for mask in range(1, full + 1):
        for option_mask, part in options.items():
            if option_mask & mask != option_mask or not (option_mask & (mask & -mask)):
                continue
            rest = best.get(mask & ~option_mask)
            if rest is None:
                continue
            cost = rest[0] + min(part_cost(part).values()) + 1
            if mask not in best or cost < best[mask][0]:
                best[mask] = (cost, rest[1] + [part])
    return Node(kind, best[full][1])


# MAPPING
# Each n-ary node is built from two-input gates over subsets of its parts, with the output in
# either polarity: NAND2, NOR2, AOI22 (an AND-OR-invert of two pairs, or of a pair and a joined
# pin), and inverters.
INFINITE = 10 ** 6


def part_cost(part):
    return mapping(part)["cost"]


def leaf_cost(leaf):
    return {"+": 0 if leaf.positive else (1 if leaf.negative else INFINITE),
            "-": 0 if leaf.negative else (1 if leaf.positive else INFINITE)}


def mapping(part):
    if getattr(part, "mapped", None) is not None:
        return part.mapped
    if part.kind == "leaf":
        part.mapped = {"cost": leaf_cost(part), "recipe": None}
        return part.mapped
    parts = part.parts
    count = len(parts)
    full = (1 << count) - 1
    table = {}
    for index, child in enumerate(parts):
        costs = mapping(child)["cost"]
        table[1 << index] = {polarity: (costs[polarity], ("part", index)) for polarity in "+-"}

    pairs = {}

    def pair_cost(mask, polarity):
        # a pin pair of an AOI22: the subset joined on both pins, or a child node of the fitting
        # kind whose parts are split in two
        if (mask, polarity) in pairs:
            return pairs[(mask, polarity)]
        options = [(table[mask][polarity][0], ("joined", mask, polarity))]
        if mask & (mask - 1) == 0:
            child = parts[mask.bit_length() - 1]
            wanted = "and" if polarity == "+" else "or"
            if child.kind == wanted:
                child_table = mapping(child)["table"]
                child_full = (1 << len(child.parts)) - 1
                half = (child_full - 1) & child_full
                while half:
                    if half & 1:
                        cost = child_table[half][polarity][0] + child_table[child_full ^ half][polarity][0]
                        options.append((cost, ("pair", mask, polarity, half, child_full ^ half)))
                    half = (half - 1) & child_full
        pairs[(mask, polarity)] = min(options, key=lambda option: option[0])
        return pairs[(mask, polarity)]

    for mask in range(1, full + 1):
        if mask & (mask - 1) == 0:
            continue
        entry = {"+": (INFINITE, None), "-": (INFINITE, None)}
        low = mask & -mask
        subset = (mask - 1) & mask
        while subset:
            if subset & low and subset != mask:
                first, second = subset, mask ^ subset
                a, b = table[first], table[second]
                if part.kind == "and":
                    choices = [("-", a["+"][0] + b["+"][0] + 1, ("NAND2", first, "+", second, "+")),
                               ("+", a["-"][0] + b["-"][0] + 1, ("NOR2", first, "-", second, "-"))]
                    pair_polarity, output = "-", "+"
                else:
                    choices = [("+", a["-"][0] + b["-"][0] + 1, ("NAND2", first, "-", second, "-")),
                               ("-", a["+"][0] + b["+"][0] + 1, ("NOR2", first, "+", second, "+"))]
                    pair_polarity, output = "+", "-"
                first_pair = pair_cost(first, pair_polarity)
                second_pair = pair_cost(second, pair_polarity)
                if first_pair[1][0] == "pair" or second_pair[1][0] == "pair":
                    choices.append((output, first_pair[0] + second_pair[0] + 1, ("AOI22", first_pair[1], second_pair[1])))
                for polarity, cost, recipe in choices:
                    if cost < entry[polarity][0]:
                        entry[polarity] = (cost, recipe)
            subset = (subset - 1) & mask
        for polarity, other in (("+", "-"), ("-", "+")):
            if entry[other][0] + 1 < entry[polarity][0]:
                entry[polarity] = (entry[other][0] + 1, ("INV", mask, other))
        table[mask] = entry
    part.mapped = {"cost": {polarity: table[full][polarity][0] for polarity in "+-"}, "table": table}
    return part.mapped


class Gate:
    def __init__(self, function, inputs):
        self.function = function  # NAND2, NOR2, AOI22, INV
        self.inputs = inputs  # NAND2/NOR2: [a, b]; AOI22: [(a1, a2), (b1, b2)]; INV: [a]
        self.slot = None
        self.net = None
        self.loads = []


def realise(part, polarity, gates):
    # returns a signal: ("leaf", leaf, polarity) or ("gate", gate)
    if part.kind == "leaf":
        available = part.positive if polarity == "+" else part.negative
        if available:
            return ("leaf", part, polarity)
        inverter = Gate("INV", [("leaf", part, "-" if polarity == "+" else "+")])
        gates.append(inverter)
        return ("gate", inverter)
    table = mapping(part)["table"]
    return realise_subset(part, table, (1 << len(part.parts)) - 1, polarity, gates)


def realise_subset(part, table, mask, polarity, gates):
    cost, recipe = table[mask][polarity]
    if cost >= INFINITE:
        raise EcoError("no gate structure for a term")
    if recipe[0] == "part":
        return realise(part.parts[recipe[1]], polarity, gates)
    if recipe[0] == "INV":
        inner = realise_subset(part, table, recipe[1], recipe[2], gates)
        gate = Gate("INV", [inner])
    elif recipe[0] in ("NAND2", "NOR2"):
        first = realise_subset(part, table, recipe[1], recipe[2], gates)
        second = realise_subset(part, table, recipe[3], recipe[4], gates)
        gate = Gate(recipe[0], [first, second])
    else:
        pins = []
        for pair in recipe[1:]:
            if pair[0] == "joined":
                signal = realise_subset(part, table, pair[1], pair[2], gates)
                pins.append((signal, signal))
            else:
                child = part.parts[pair[1].bit_length() - 1]
                child_table = mapping(child)["table"]
                pins.append(tuple(realise_subset(child, child_table, half, pair[2], gates) for half in pair[3:]))
        gate = Gate("AOI22", pins)
    gates.append(gate)
    return ("gate", gate)


# LAYOUT
def read_def(path):
    components = {}
    nets = {}
    units = 1000
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("    - "):
                match = re.match(r"\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (name, cell, int(x) / units, int(y) / units)
            elif section == "nets" and line.startswith("    - "):
                name = line.split()[1]
                nets[name.replace("\\", "")] = name
    return components, nets


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, def_path, platform):
        self.components, self.net_names = read_def(def_path)
        self.sizes = read_sizes(platform)

    def centre(self, instance):
        name, cell, x, y = self.components[instance]
        width, height = self.sizes.get(cell, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def db_instance(self, instance):
        return self.components[instance][0]

    def db_net(self, net, new_nets):
        if net in new_nets:
            return net
        if net not in self.net_names:
            raise EcoError(f"net {net} is not in the release DEF")
        return self.net_names[net]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SPARES
SPARE_KINDS = {"NAND2x1": "nand2", "NOR2x1": "nor2", "AOI22x1": "aoi22", "INVx1": "inv", "INVx2": "inv",
               "BUFx2": "buf", "BUFx4": "buf", "SDFHx1": "flop", "TIELOx1": "tie"}
SLOTS_FOR = {"NAND2": ("nand2", "aoi22"), "NOR2": ("nor2", "aoi22"), "AOI22": ("aoi22",), "INV": ("inv",)}
CELL_PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "aoi22": ("A1", "A2", "B1", "B2")}


class Slot:
    def __init__(self, group, instance, cell, kind, location):
        self.group = group
        self.instance = instance
        self.cell = cell
        self.kind = kind
        self.location = location


def read_spares(path, release, layout):
    netlist = release.netlist
    slots = []
    names = set()
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["group", "instance", "cell"]:
            raise EcoError(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.split()
            if not words:
                continue
            group, instance, cell = int(words[0]), words[1], words[2]
            names.add(instance)
            kind = SPARE_KINDS.get(cell.split("_ASAP7")[0])
            if kind is None:
                raise EcoError(f"{path}: unknown spare cell {cell}")
            record = netlist.instances.get(instance)
            if record is None or record.cell != cell:
                raise EcoError(f"{path}: spare {instance} ({cell}) is not in the release netlist")
            if kind in ("flop", "tie", "buf"):
                continue
            # free: every input on a net that a tie cell drives, the output open
            cell_record = release.cells[cell]
            tied = True
            for pin in cell_record.inputs:
                driver = release.driver.get(record.pins.get(pin))
                if driver is None or release.cells[netlist.instances[driver[0]].cell].outputs.get(driver[1]) not in ("0", "1"):
                    tied = False
            if not tied or any(record.pins.get(pin) for pin in cell_record.outputs):
                continue
            slots.append(Slot(group, instance, cell, kind, layout.centre(instance)))
    if not slots:
        raise EcoError(f"{path}: no free spare gate")
    return slots, names


# PLACEMENT
# Each gate takes a free spare of a fitting kind. The cost is the summed Manhattan distance from
# each gate's spare to what it connects: the nearest pin of the nearest net that carries each of
# its existing terms, the spares of the gates that feed it or that it feeds, and the patch pin,
# plus a fixed amount for each group used, so that gates share groups where that costs little.
GROUP_COST = 10.0


class Problem:
    def __init__(self, gates, roots, layout, release):
        self.gates = gates
        self.roots = roots  # (signal, patch instance, patch pin)
        self.layout = layout
        self.release = release
        self.points = {}

    def net_points(self, net):
        if net not in self.points:
            pins = []
            driver = self.release.driver.get(net)
            if driver and driver[0] != "<port>":
                pins.append(self.layout.centre(driver[0]))
            for instance, _ in self.release.loads.get(net, []):
                pins.append(self.layout.centre(instance))
            self.points[net] = pins
        return self.points[net]

    def leaf_choice(self, leaf, polarity, location):
        key = (id(leaf), polarity, location)
        if key not in self.points:
            nets = leaf.positive if polarity == "+" else leaf.negative
            best = None
            for net in nets:
                for point in self.net_points(net):
                    length = distance(location, point)
                    if best is None or (length, net) < best[:2]:
                        best = (length, net, point)
            if best is None:
                raise EcoError("a term has no net in the wanted polarity")
            self.points[key] = best
        return self.points[key]

    def signal_length(self, signal, location):
        if signal[0] == "leaf":
            return self.leaf_choice(signal[1], signal[2], location)[0]
        return distance(location, signal[1].slot.location)

    def cost(self):
        total = 0.0
        for gate in self.gates:
            for signal in gate_signals(gate):
                total += self.signal_length(signal, gate.slot.location)
        for signal, instance, pin in self.roots:
            if signal[0] == "gate":
                total += distance(signal[1].slot.location, self.layout.centre(instance))
        groups = {gate.slot.group for gate in self.gates}
        return total + GROUP_COST * len(groups)


def gate_signals(gate):
    # distinct input signals of a gate; joined pins count once
    signals = []
    for entry in gate.inputs:
        for signal in (entry if gate.function == "AOI22" else (entry,)):
            if not any(signal is other for other in signals) and signal not in signals:
                signals.append(signal)
    return signals


def place(problem, slots):
    gates = problem.gates
    if not gates:
        return
    used = set()
    for gate in gates:
        fitting = [slot for slot in slots if slot.kind in SLOTS_FOR[gate.function] and slot.instance not in used]
        if not fitting:
            raise EcoError(f"no free spare for a {gate.function}")
        best = None
        for slot in fitting:
            gate.slot = slot
            partial = sum(problem.signal_length(signal, slot.location) for signal in gate_signals(gate)
                          if signal[0] == "leaf" or signal[1].slot is not None)
            for signal, instance, pin in problem.roots:
                if signal[0] == "gate" and signal[1] is gate:
                    partial += distance(slot.location, problem.layout.centre(instance))
            key = (partial + (0 if slot.group in {other.slot.group for other in gates if other.slot and other is not gate} else GROUP_COST),
                   SLOTS_FOR[gate.function].index(slot.kind), slot.instance)
            if best is None or key < best[0]:
                best = (key, slot)
        gate.slot = best[1]
        used.add(best[1].instance)

    # moves and swaps while the cost falls
    current = problem.cost()
    improved = True
    while improved:
        improved = False
        for gate in gates:
            for slot in slots:
                if slot.kind not in SLOTS_FOR[gate.function] or slot is gate.slot:
                    continue
                holder = next((other for other in gates if other.slot is slot), None)
                if holder is not None and gate.slot.kind not in SLOTS_FOR[holder.function]:
                    continue
                previous = gate.slot
                gate.slot = slot
                if holder is not None:
                    holder.slot = previous
                trial = problem.cost()
                if trial < current - 1e-9:
                    current = trial
                    improved = True
                else:
                    gate.slot = previous
                    if holder is not None:
                        holder.slot = slot
    return current


# EDITS
def equivalent_nets(model, net, spares, depth=3):
    # nets equal to net or to its inverse through buffers and inverters
    by_net = {gate[4]: gate for gate in model.gates}
    found = {net: "+"}
    todo = [(net, "+", 0)]
    while todo:
        current, polarity, level = todo.pop()
        if level == depth:
            continue
        neighbours = []
        gate = by_net.get(current)
        if gate is not None and len(gate[3]) == 1:
            neighbours.append((gate, gate[3][0]))
        for instance, pin in model.loads.get(current, []):
            record = model.netlist.instances[instance]
            cell = model.cells[record.cell]
            if len(cell.inputs) == 1 and not cell.sequential and not cell.macro:
                for output in cell.outputs:
                    if record.pins.get(output) in by_net:
                        neighbours.append((by_net[record.pins[output]], record.pins[output]))
        for gate, other in neighbours:
            if gate[0] in spares or other in found:
                continue
            inverting = gate[2](0, 1) == 1
            other_polarity = polarity if not inverting else ("-" if polarity == "+" else "+")
            found[other] = other_polarity
            todo.append((other, other_polarity, level + 1))
    return sorted(net for net, polarity in found.items() if polarity == "+"), \
        sorted(net for net, polarity in found.items() if polarity == "-")


def gate_pins(gate):
    # (pin, signal) pairs of the spare for the gate's function
    kind = gate.slot.kind
    if gate.function == "INV":
        return [("A", gate.inputs[0])]
    if gate.function == "AOI22":
        return [("A1", gate.inputs[0][0]), ("A2", gate.inputs[0][1]), ("B1", gate.inputs[1][0]), ("B2", gate.inputs[1][1])]
    if kind in ("nand2", "nor2"):
        return [("A", gate.inputs[0]), ("B", gate.inputs[1])]
    if gate.function == "NAND2":
        # the B pair stays on its tie, which leaves A1 AND A2 inverted
        return [("A1", gate.inputs[0]), ("A2", gate.inputs[1])]
    return [("A1", gate.inputs[0]), ("A2", gate.inputs[0]), ("B1", gate.inputs[1]), ("B2", gate.inputs[1])]


def make_edits(problem, registers):
    new_nets = []
    edits = []
    for register in registers:
        for number, gate in enumerate(register.gates):
            gate.net = f"rev1_{register.label}" if gate is register.root_gate else f"rev1_{register.label}_net_{number}"
            new_nets.append(gate.net)
    for register in registers:
        for gate in register.gates:
            for pin, signal in gate_pins(gate):
                edits.append(("connect", gate.slot.instance, pin, signal_net(problem, signal, gate.slot.location)))
            edits.append(("connect", gate.slot.instance, "Y", gate.net))
    for register in registers:
        instance, pin = register.patch_instance, register.patch_pin_name
        edits.append(("connect", instance, pin, signal_net(problem, register.root, problem.layout.centre(instance))))
    return new_nets, edits


def signal_net(problem, signal, location):
    if signal[0] == "gate":
        return signal[1].net
    return problem.leaf_choice(signal[1], signal[2], location)[1]


def apply_edits(netlist, edits):
    patched = Netlist.__new__(Netlist)
    patched.path = netlist.path + " (edited)"
    patched.inputs = netlist.inputs
    patched.outputs = netlist.outputs
    patched.instances = dict(netlist.instances)
    for command, instance, pin, *net in edits:
        record = patched.instances[instance]
        if record is netlist.instances[instance]:
            record = Instance(record.name, record.cell, dict(record.pins))
            patched.instances[instance] = record
        if command == "connect":
            record.pins[pin] = net[0]
        else:
            record.pins.pop(pin, None)
    return patched


def format_edits(layout, new_nets, edits):
    lines = [f"net {name}" for name in new_nets]
    for command, instance, pin, *net in edits:
        words = [command, layout.db_instance(instance), pin] + [layout.db_net(name, new_nets) for name in net]
        lines.append(" ".join(words))
    return lines


# CHECK OF THE EDITS
# The edited release netlist against revision 1's: every compared point on random vectors of all
# variables, then each changed register's next state over all assignments of its term's support
# on several backgrounds.
def check_edits(patched, revision, registers, points, seed, width):
    differences = compare(patched, revision, points, seed, width)
    if differences:
        raise EcoError(f"the edited netlist differs from revision 1 at {len(differences)} points, "
                       f"for example {sorted(differences)[:3]}")
    generator = random.Random(seed + 1)
    results = []
    for register in registers:
        flop = patched.netlist.instances[register.name]
        cell = patched.cells[flop.cell]
        cone = patched.cone([flop.pins.get(pin) for pin in cell.inputs if pin not in cell.clock_pins])
        variables = sorted((cone[1] | register.revision_cone[1]) - set(patched.constants))
        backgrounds = register.backgrounds[:4] + [{name: generator.getrandbits(1) for name in variables} for _ in range(4)]
        count = len(register.support)
        low_count = min(count, CHUNK_BITS)
        point = f"flop {register.name}"
        checked = 0
        for background in backgrounds:
            for chunk in range(1 << (count - low_count)):
                values, mask = exhaustive_values(register.support, chunk, low_count)
                full = {name: (mask if bit else 0) for name, bit in background.items()}
                full.update(values)
                left = patched.point_values(patched.evaluate(full, mask, cone[0], cone[2]), mask, [point])[point]
                right = revision.point_values(revision.evaluate(full, mask, register.revision_cone[0],
                                                                register.revision_cone[2]), mask, [point])[point]
                if left != right:
                    raise EcoError(f"{register.name}: the edited next state differs from revision 1's on "
                                   f"{bin(left ^ right).count('1')} assignments of its term's support")
                checked += mask.bit_length()
        results.append((register.name, count, len(backgrounds), checked))
    return results


# REPORT
def describe_function(function):
    names = ", ".join(function.names)
    ones = int(function.table.sum())
    return f"over {len(function.names)} variables ({names}), 1 in {ones} of {function.table.size} assignments"


def signal_text(problem, signal, location, numbers):
    if signal[0] == "gate":
        return f"gate {numbers[id(signal[1])]} ({signal[1].net})"
    length, net, point = problem.leaf_choice(signal[1], signal[2], location)
    return f"{net}{' (inverse term)' if signal[2] == '-' else ''}, {length:.1f} um"


def leaf_lines(problem, registers):
    lines = []
    seen = set()
    for register in registers:
        for gate in register.gates:
            for signal in gate_signals(gate):
                if signal[0] != "leaf":
                    continue
                length, net, point = problem.leaf_choice(signal[1], signal[2], gate.slot.location)
                if (net, gate.slot.instance) in seen:
                    continue
                seen.add((net, gate.slot.instance))
                driver = problem.release.driver.get(net)
                record = problem.release.netlist.instances.get(driver[0]) if driver else None
                driver_text = f"{driver[0]}/{driver[1]} ({record.cell})" if record else "port"
                function = signal[1].function
                what = describe_function(function) if function is not None else "the patch pin's old value"
                count = len(signal[1].positive if signal[2] == "+" else signal[1].negative)
                lines.append(f"  {net}: driven by {driver_text}; {'inverse of ' if signal[2] == '-' else ''}term {what}; "
                             f"nearest of {count} such nets, {length:.1f} um from {gate.slot.instance}")
    return lines


def write_report(path, args, registers, problem, differences, new_nets, lines, checks, timings, library):
    text = []
    text.append("Revision 1 metal-only ECO: edit list and its check")
    text.append(f"release netlist {args.release_netlist}")
    text.append(f"release DEF {args.release_def}")
    text.append(f"revision 1 netlist {args.rev1_netlist}")
    text.append("")
    text.append("CHANGED NEXT STATES")
    for point, count in sorted(differences.items()):
        text.append(f"  {point}: differs in {count} random vectors")
    for register in registers:
        text.append("")
        text.append(f"REGISTER {register.name}")
        text.append(f"  patch pin {register.patch_instance}/{register.patch_pin_name} "
                    f"({problem.release.netlist.instances[register.patch_instance].cell}), old net {register.old_net}")
        text.append(f"  new pin value = old {'OR' if register.mode == 'or' else 'AND NOT'} term")
        text.append(f"  term {describe_function(register.function)}")
        text.append(f"  assignments of the support left free (set to 0): {register.free_points}")
        text.append(f"  gates {len(register.gates)}")
    text.append("")
    text.append(f"EXISTING NETS REUSED (exact over their support, from {len(library.function_of)} nets evaluated)")
    text.extend(leaf_lines(problem, registers))
    text.append("")
    text.append("GATES")
    numbers = {}
    for register in registers:
        for gate in register.gates:
            numbers[id(gate)] = len(numbers)
    for register in registers:
        for gate in register.gates:
            slot = gate.slot
            pins = ", ".join(f"{pin}={signal_text(problem, signal, slot.location, numbers)}" for pin, signal in gate_pins(gate))
            text.append(f"  {numbers[id(gate)]}: {gate.function} on {slot.instance} ({slot.cell}, group {slot.group}, "
                        f"at {slot.location[0]:.2f} {slot.location[1]:.2f} um) -> {gate.net}; {pins}")
    text.append("")
    text.append("GROUPS")
    groups = {}
    for register in registers:
        for gate in register.gates:
            groups.setdefault(gate.slot.group, []).append(gate)
    for group, gates in sorted(groups.items()):
        lengths = []
        for gate in gates:
            for signal in gate_signals(gate):
                lengths.append(problem.signal_length(signal, gate.slot.location))
        text.append(f"  group {group}: {len(gates)} gates, {', '.join(gate.slot.instance for gate in gates)}; "
                    f"distance to the pins they connect {min(lengths):.1f} to {max(lengths):.1f} um")
    for register in registers:
        if register.root[0] == "gate":
            text.append(f"  {register.root[1].slot.instance} to patch pin {register.patch_instance}/{register.patch_pin_name}: "
                        f"{distance(register.root[1].slot.location, problem.layout.centre(register.patch_instance)):.1f} um")
    text.append(f"  placement cost {problem.cost():.1f} (um of star wiring plus {GROUP_COST:.0f} a group)")
    text.append("")
    text.append(f"NEW NETS {len(new_nets)}: {' '.join(new_nets)}")
    text.append("")
    text.append("CHECK")
    text.append(f"  random vectors: {checks['random']}")
    for name, count, backgrounds, checked in checks["exhaustive"]:
        text.append(f"  {name}: next state equal to revision 1's over all 2^{count} assignments of the term's "
                    f"support on {backgrounds} backgrounds")
    text.append("")
    text.append("TIMES")
    for step, seconds in timings:
        text.append(f"  {step}: {seconds:.1f} s")
    text.append("")
    text.append("EDITS")
    text.extend(f"  {line}" for line in lines)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


# MAIN
EXPECTED_REGISTERS = ("u_config_regs.u_slave.axil_rdata[2]", "u_config_regs.u_slave.axil_rdata[8]")
RANDOM_WIDTH = 1 << 16


def run(args):
    timings = []
    started = time.time()

    def mark(step):
        nonlocal started
        timings.append((step, time.time() - started))
        started = time.time()

    release_netlist = Netlist(args.release_netlist)
    revision_netlist = Netlist(args.rev1_netlist)
    wanted = {record.cell for record in release_netlist.instances.values()}
    wanted |= {record.cell for record in revision_netlist.instances.values()}
    cells = read_liberty(args.platform, wanted)
    # functional mode: scan shift held off, as in the equivalence check
    constants = {"scan_en": 0}
    release = Model(release_netlist, cells, constants)
    revision = Model(revision_netlist, cells, constants)
    layout = Layout(args.release_def, args.platform)
    slots, spares = read_spares(args.spares, release, layout)
    mark("read")

    # CHANGED REGISTERS
    points, extra = compared_points(release, revision, spares)
    differences = compare(release, revision, points, args.seed, RANDOM_WIDTH)
    changed = sorted(point.split(" ", 1)[1] for point in differences)
    if any(not point.startswith("flop ") for point in differences) or \
            sorted(name.split("$")[0] for name in changed) != sorted(EXPECTED_REGISTERS):
        raise EcoError(f"changed next states {sorted(differences)}, expected the registers {', '.join(EXPECTED_REGISTERS)}")
    mark("comparison")

    # TERMS
    registers = []
    for number, name in enumerate(changed):
        register = register_setup(release, revision, name)
        register.label = re.sub(r"\W+", "_", name.split("$")[0].split(".")[-1]).strip("_")
        choose_patch(release, revision, register, args.seed + 10 + number, 1 << 14)
        register.patch_instance, register.patch_pin_name = patch_pin(release, register)
        register.old_net = release.netlist.instances[register.patch_instance].pins[register.patch_pin_name]
        term_support(release, revision, register, args.seed + 20 + number)
        register.function = term_table(release, revision, register, args.seed + 30 + number).reduced()
        registers.append(register)
    mark("terms")

    if args.check_netlist:
        # an edited netlist written by the layout, against revision 1's
        edited = Model(Netlist(args.check_netlist), cells, constants)
        exhaustive = check_edits(edited, revision, registers, points, args.seed + 100, RANDOM_WIDTH)
        lines = [f"eco_rev1: {args.check_netlist} equals revision 1 on {len(BIASES)} passes of {RANDOM_WIDTH} random "
                 f"vectors at {len(points)} points"]
        for name, count, backgrounds, checked in exhaustive:
            lines.append(f"eco_rev1: {name}: next state equal over all 2^{count} assignments of the term's support "
                         f"on {backgrounds} backgrounds")
        mark("check")
        lines.extend(f"eco_rev1: time {step} {seconds:.1f} s" for step, seconds in timings)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return

    excluded = set()
    for record in release.netlist.instances.values():
        if record.name in spares:
            excluded.update(net for net in record.pins.values() if net)
    library = existing_nets(release, sorted({name for register in registers for name in register.function.names}),
                            excluded)
    mark("existing nets")

    all_gates = []
    roots = []
    for register in registers:
        tree = build_tree(register.function, library)
        positive, negative = equivalent_nets(release, register.old_net, spares)
        old = Leaf(None, positive, negative)
        term = tree if register.mode == "or" else tree.negated()
        kind = "or" if register.mode == "or" else "and"
        parts = [old] + (term.parts if term.kind == kind else [term])
        top = Node(kind, parts)
        if args.fault == "term":
            # the check must stop this: the first reused net at its other polarity
            leaf = next(part for part in parts if part.kind == "leaf" and part.function is not None) \
                if any(part.kind == "leaf" and part.function is not None for part in parts) else None
            if leaf is None:
                leaf = next(grand for part in parts if part.kind != "leaf" for grand in part.parts if grand.kind == "leaf")
            leaf.positive, leaf.negative = leaf.negative, leaf.positive
        gates = []
        register.root = realise(top, "+", gates)
        register.gates = gates
        register.root_gate = register.root[1] if register.root[0] == "gate" else None
        all_gates.extend(gates)
        roots.append((register.root, register.patch_instance, register.patch_pin_name))
    problem = Problem(all_gates, roots, layout, release)
    place(problem, slots)
    new_nets, edits = make_edits(problem, registers)
    lines = format_edits(layout, new_nets, edits)
    mark("gates and spares")

    # CHECK
    patched = Model(apply_edits(release_netlist, edits), cells, constants)
    exhaustive = check_edits(patched, revision, registers, points, args.seed + 100, RANDOM_WIDTH)
    checks = {"random": f"{len(BIASES)} passes of {RANDOM_WIDTH} vectors, {len(points)} points "
                        f"(flip-flop next states, clock gate and macro inputs, output ports), none differs",
              "exhaustive": exhaustive}
    mark("check")

    header = ["# Revision 1 metal-only ECO, generated by scripts/eco_rev1_edits.py from the release and revision 1 netlists.",
              f"# Changed next states: {', '.join(changed)}."]
    for register in registers:
        header.append(f"# {register.label}: {register.patch_instance}/{register.patch_pin_name} becomes old "
                      f"{'OR' if register.mode == 'or' else 'AND NOT'} term, {len(register.gates)} spare gates.")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    write_report(args.report, args, registers, problem, differences, new_nets, lines, checks, timings, library)
    print("\n".join(header + lines))
    print(f"eco_rev1: {len(lines)} edit lines, {len(all_gates)} gates, check passed; report {args.report}")


def main():
    parser = argparse.ArgumentParser(description="Edit list of revision 1's metal-only ECO")
    parser.add_argument("--release-netlist", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--rev1-netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check-netlist", help="check this edited netlist against revision 1's instead of writing a list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["term"], help="swap one reused net for its inverse, which the check must stop")
    args = parser.parse_args()
    if not args.out and not args.check_netlist:
        parser.error("--out is needed to write a list")
    for path in (args.out, args.report):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        run(args)
    except EcoError as error:
        print(f"eco_rev1: {error}; {'check failed' if args.check_netlist else 'no edit list written'}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
