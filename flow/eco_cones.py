#!/usr/bin/env python3
"""Edits that bring a resynthesized netlist's logic into the routed database's netlist.

Registers match by name between the netlists, gates and nets do not. SAT sweeping in ABC sorts the nets of both
into classes of equal function. The nets of the database that must take a new function are proposed by
simulation, where the two netlists part, and judged by SAT sweeping; the new logic takes every net whose
function the database already holds.
"""

import argparse
import fnmatch
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

import numpy


def fail(message):
    sys.exit(f"eco_cones: {message}")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.flop = False
        self.gate = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|pg_pin)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = pin_depth = None
            pin = None
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = name
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                        cell.flop = cell.flop or kind == "ff"
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.sequential = True
                            cell.gate = True
                        elif pin is not None and key == "direction":
                            cell.directions[pin] = value.strip()
                        elif pin is not None and key == "function":
                            cell.functions[pin] = value.strip()
                        elif pin is not None and key == "clock" and value.strip() == "true":
                            cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if any(pin not in cell.functions for pin in cell.outputs()):
            cell.sequential = True
    return cells


def parse_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+&|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = factor()
            node = ("not", value)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", pins.index(token))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def product():
        node = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """Truth table of one output over the cell's sorted inputs, with its classes of symmetric inputs."""

    def __init__(self, cell, output):
        self.inputs = cell.inputs()
        tree = parse_function(cell.functions[output], self.inputs)
        count = len(self.inputs)
        self.table = 0
        for row in range(1 << count):
            values = [(row >> index) & 1 for index in range(count)]
            self.table |= evaluate(tree, values) << row
        self.count = count
        self.classes = []
        for index in range(count):
            for members in self.classes:
                if self.swaps(members[0], index):
                    members.append(index)
                    break
            else:
                self.classes.append([index])

    def swaps(self, first, second):
        for row in range(1 << self.count):
            bit_first = (row >> first) & 1
            bit_second = (row >> second) & 1
            if bit_first == bit_second:
                continue
            swapped = row ^ (1 << first) ^ (1 << second)
            if ((self.table >> row) & 1) != ((self.table >> swapped) & 1):
                return False
        return True

    def kind(self):
        if self.count == 0:
            return ("const", self.table & 1)
        if self.count == 1 and self.table == 0b10:
            return ("buffer",)
        if self.count == 1 and self.table == 0b01:
            return ("inverter",)
        return ("logic",)


# structural verilog

TOKEN = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.port_bits = {}
        self.cells = {}
        self.sources = {}
        self.alias = {}
        self.kept = []
        with open(path) as handle:
            self.tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("/*", "//"))]
        self.position = 0
        self.parse()
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            fail(f"{self.path}: expected '{token}', found '{found}'")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.take() != "module":
            pass
        while self.take() != ";":
            pass
        attributes = []
        while True:
            token = self.take()
            if token.startswith("(*"):
                attributes.append(token)
                continue
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg"):
                names = self.declaration(token)
                if token == "wire" and any(re.search(r"\bkeep\b", attribute) for attribute in attributes):
                    self.kept.extend(names)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of unequal widths")
                for bit_left, bit_right in zip(left, right):
                    self.alias[bit_left] = bit_right
            else:
                self.instance(token, attributes)
            attributes = []

    def declaration(self, kind):
        high = low = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
        names = []
        while True:
            name = self.name(self.take())
            step = -1 if high is not None and high >= low else 1
            names.extend([name] if high is None else [f"{name}[{index}]" for index in range(high, low + step, step)])
            if high is not None:
                self.widths[name] = (high, low)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
                step = -1 if high is not None and high >= low else 1
                bits = [name] if high is None else [f"{name}[{index}]" for index in range(high, low + step, step)]
                for bit in bits:
                    self.port_bits[bit] = kind
            token = self.take()
            if token == ";":
                return names

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
        match = re.match(r"(\d+)'[sS]?([bhdoBHDO])([0-9a-fA-FxXzZ_?]+)", token)
        if match:
            width = int(match.group(1))
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["const:x"] * width
            value = int(digits, base)
            return [f"const:{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def instance(self, master, attributes):
        name = self.name(self.take())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (master, pins)
        for attribute in attributes:
            match = re.search(r'src\s*=\s*"([^"]*)"', attribute)
            if match:
                self.sources[name] = match.group(1)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {bit}")
        return bit


def base_pin(pin):
    return pin.split("[")[0]


def canonical(name):
    return name.split("$_")[0] if "$_" in name else name


def is_register(library, master):
    cell = library.get(master)
    return cell is not None and cell.flop


def is_macro(library, master):
    cell = library.get(master)
    return cell is not None and cell.sequential and not cell.flop and not cell.gate


class Graph:
    """Drivers of one netlist, and the leaf that each net starts from, if any."""

    def __init__(self, netlist, library, prefix):
        self.netlist = netlist
        self.library = library
        self.prefix = prefix
        self.drivers = {}
        unknown = set()
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, bit in pins.items():
                if cell.directions.get(base_pin(pin)) == "output":
                    self.drivers[netlist.resolve(bit)] = (name, pin)
        if unknown:
            fail(f"{netlist.path}: cells without Liberty: {' '.join(sorted(unknown))}")
        for bit, kind in netlist.port_bits.items():
            if kind == "input":
                self.drivers[netlist.resolve(bit)] = ("", bit)

    def cell(self, name):
        master, pins = self.netlist.cells[name]
        return master, self.library[master], pins

    def leaf(self, bit, register_keys):
        """The leaf key of a net that no gate drives, or None for a gate's output."""
        bit = self.netlist.resolve(bit)
        if bit.startswith("const:"):
            return ("const", bit[6:])
        driver = self.drivers.get(bit)
        if driver is None:
            return ("undriven",)
        name, pin = driver
        if name == "":
            return ("port", pin)
        master, cell, _ = self.cell(name)
        if not cell.sequential:
            return None
        if cell.gate:
            return ("gate", name, pin)
        if name in register_keys:
            return ("register", register_keys[name], pin)
        return ("cell", name, pin)

    def live(self):
        """Cells that reach an output port or a macro; synthesis leaves some that the floorplan removes."""
        reached = set()
        stack = []
        for bit, kind in self.netlist.port_bits.items():
            if kind == "output":
                stack.append(self.netlist.resolve(bit))
        for name, (master, pins) in self.netlist.cells.items():
            if is_macro(self.library, master):
                reached.add(name)
                stack.extend(self.netlist.resolve(bit) for bit in pins.values())
        while stack:
            driver = self.drivers.get(stack.pop())
            if driver is None or driver[0] == "" or driver[0] in reached:
                continue
            reached.add(driver[0])
            master, cell, pins = self.cell(driver[0])
            for pin, bit in pins.items():
                if cell.directions.get(base_pin(pin)) == "input":
                    stack.append(self.netlist.resolve(bit))
        return reached


def unnamed_pairs(base_synth, new_synth, library):
    """Registers that synthesis left unnamed (recoded state machines) pair up by source line, in order."""
    def unnamed(netlist):
        groups = defaultdict(list)
        for name, (master, _) in netlist.cells.items():
            if re.fullmatch(r"_\d+_", name) and is_register(library, master):
                source = netlist.sources.get(name, "").split("/")[-1]
                groups[source].append(name)
        return groups

    def number(name):
        return int(name.strip("_"))

    base_groups = unnamed(base_synth)
    new_groups = unnamed(new_synth)
    pairs = {}
    left_base = defaultdict(list)
    left_new = defaultdict(list)
    for source in set(base_groups) | set(new_groups):
        base_names = sorted(base_groups.get(source, []), key=number)
        new_names = sorted(new_groups.get(source, []), key=number)
        if len(base_names) == len(new_names):
            pairs.update(zip(new_names, base_names))
        else:
            file_name = source.split(":")[0]
            left_base[file_name].extend(base_names)
            left_new[file_name].extend(new_names)
    for file_name in left_new:
        base_names = sorted(left_base.get(file_name, []), key=number)
        new_names = sorted(left_new[file_name], key=number)
        if len(base_names) == len(new_names):
            pairs.update(zip(new_names, base_names))
    return pairs


def flattened_pairs(base_synth, new_synth, library):
    """Registers of a two-dimensional array that one synthesis names by row and bit (P[i][j]) and the other by
    position in the flattened array (P[0][k], k = i * W + j, W the row's width in the first, one more than its
    highest bit): each new register's name pairs with the base's. ECO 8's new netlist named a lane's partial sums flat
    and the base by row; ECO 9's new netlist named the expander's decode_end_q by row and the base flat."""
    pattern = re.compile(r"(.+)\[(\d+)\]\[(\d+)\](\$_.*)?$")

    def arrays(netlist):
        found = defaultdict(dict)
        for name, (master, _) in netlist.cells.items():
            match = pattern.fullmatch(name)
            if match and is_register(library, master):
                found[match.group(1)][(int(match.group(2)), int(match.group(3)))] = name
        return found

    base_arrays = arrays(base_synth)
    new_arrays = arrays(new_synth)
    pairs = {}
    for stem, new_bits in new_arrays.items():
        base_bits = base_arrays.get(stem)
        if not base_bits or set(new_bits) == set(base_bits):
            continue
        new_rows = any(row != 0 for row, _ in new_bits)
        base_rows = any(row != 0 for row, _ in base_bits)
        if new_rows == base_rows:
            continue
        if base_rows:
            width = max(bit for _, bit in base_bits) + 1
            mapped = {(position // width, position % width): name for (_, position), name in new_bits.items()}
        else:
            width = max(bit for _, bit in new_bits) + 1
            mapped = {(0, row * width + bit): name for (row, bit), name in new_bits.items()}
        if set(mapped) != set(base_bits):
            fail(f"{stem}: {len(new_bits)} registers of the new netlist do not match the base's {len(base_bits)} "
                 f"by rows of {width}")
        for key, name in mapped.items():
            pairs[name] = base_bits[key]
    return pairs


class Classes:
    """Functional classes of the nets of both netlists, by SAT sweeping of one network that holds both."""

    def __init__(self, work, stem):
        self.work = work
        self.stem = stem
        self.leaves = {}
        self.functions = {}
        self.lines = []
        self.outputs = []
        self.names = {}

    def leaf_name(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def function(self, library, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = Function(library[master], pin)
        return self.functions[key]

    def add(self, graph, register_keys, cells):
        """Every gate output of the given cells, named by netlist and net."""
        def name_of(bit):
            bit = graph.netlist.resolve(bit)
            leaf = graph.leaf(bit, register_keys)
            if leaf is not None:
                return self.leaf_name(leaf)
            key = (graph.prefix, bit)
            if key not in self.names:
                self.names[key] = f"{graph.prefix}{len(self.names)}"
            return self.names[key]

        for name in cells:
            master, cell, pins = graph.cell(name)
            if cell.sequential:
                continue
            for output in cell.outputs():
                if output not in pins:
                    continue
                function = self.function(graph.library, master, output)
                inputs = [name_of(pins.get(pin, "const:x")) for pin in function.inputs]
                target = name_of(pins[output])
                self.lines.append(".names " + " ".join(inputs + [target]))
                self.outputs.append(target)
                if function.count == 0:
                    self.lines.extend(["1"] if function.table & 1 else [])
                    continue
                for row in range(1 << function.count):
                    if (function.table >> row) & 1:
                        self.lines.append("".join(str((row >> index) & 1) for index in range(function.count)) + " 1")
        return name_of

    def solve(self):
        network = f"{self.work}/{self.stem}.blif"
        reduced = f"{self.work}/{self.stem}_reduced.blif"
        constants = []
        for key, name in self.leaves.items():
            if key[0] == "const" and key[1] in ("0", "1"):
                constants.append(name)
        with open(network, "w") as handle:
            handle.write(".model eco\n")
            inputs = [name for key, name in self.leaves.items() if name not in constants]
            handle.write(".inputs " + " ".join(inputs) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            for key, name in self.leaves.items():
                if name in constants:
                    handle.write(f".names {name}\n" + ("1\n" if key[1] == "1" else ""))
            handle.write("\n".join(self.lines) + "\n.end\n")
        if os.path.exists(reduced):
            os.remove(reduced)
        command = f"read_blif {network}; strash; &get -n; &fraig; &put; write_blif {reduced}"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if result.returncode != 0 or "failed" in result.stdout or not os.path.exists(reduced):
            fail(f"ABC failed:\n{result.stdout}\n{result.stderr}")

        # each net's class is the node it reduces to, through buffers and inverters, with its polarity
        definitions = {}
        current = None
        with open(reduced) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith(".names"):
                    fields = line.split()[1:]
                    current = [fields[:-1], fields[-1], []]
                    definitions[fields[-1]] = current
                elif line.startswith("."):
                    current = None
                elif current is not None and line:
                    current[2].append(line)
        self.classes = {}
        inputs = set(self.leaves.values()) - set(constants)

        def resolve(name):
            polarity = 1
            seen = 0
            while True:
                if name in inputs:
                    return (name, polarity)
                definition = definitions.get(name)
                if definition is None:
                    fail(f"no definition of {name} in the reduced network")
                fanins, _, rows = definition
                if not fanins:
                    value = 1 if any(row.split()[-1] == "1" for row in rows) else 0
                    return ("const", value ^ (1 - polarity))
                if len(fanins) == 1 and rows in (["1 1"], ["0 1"]):
                    polarity ^= rows == ["0 1"]
                    name = fanins[0]
                    seen += 1
                    if seen > 100000:
                        fail("buffer loop in the reduced network")
                    continue
                return (name, polarity)

        for name in self.outputs:
            self.classes[name] = resolve(name)
        for name in inputs:
            self.classes[name] = (name, 1)
        for name in constants:
            self.classes[name] = ("const", 1 if self.leaves_by_name()[name][1] == "1" else 0)

    def of(self, name):
        found = self.classes.get(name)
        if found is None:
            key = self.leaves_by_name().get(name)
            if key is None:
                fail(f"net {name} is missing from the reduced network")
            found = ("const", int(key[1])) if key[0] == "const" and key[1] in ("0", "1") else (name, 1)
            self.classes[name] = found
        return found

    def counterexamples(self, pairs, limit):
        """Leaf values under which the nets of a pair differ, for up to limit pairs spread over the list."""
        step = max(1, len(pairs) // limit)
        chosen = pairs[::step][:limit]
        inputs = [name for key, name in self.leaves.items() if not (key[0] == "const" and key[1] in ("0", "1"))]
        keys = self.leaves_by_name()
        found = []
        for first, second in chosen:
            miter = f"{self.work}/{self.stem}_miter.blif"
            result = f"{self.work}/{self.stem}_miter.cex"
            with open(miter, "w") as handle:
                handle.write(".model miter\n.inputs " + " ".join(inputs) + "\n.outputs eco_miter\n")
                for key, name in self.leaves.items():
                    if key[0] == "const" and key[1] in ("0", "1"):
                        handle.write(f".names {name}\n" + ("1\n" if key[1] == "1" else ""))
                handle.write("\n".join(self.lines) + "\n")
                handle.write(f".names {first} {second} eco_miter\n10 1\n01 1\n.end\n")
            if os.path.exists(result):
                os.remove(result)
            run = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; sat; write_cex -n {result}"],
                                 capture_output=True, text=True)
            if "SATISFIABLE" not in run.stdout or "UNSATISFIABLE" in run.stdout or not os.path.exists(result):
                continue
            assignment = {}
            with open(result) as handle:
                for line in handle:
                    if "=" in line:
                        name, value = line.strip().split("=")
                        if name in keys and value in ("0", "1"):
                            assignment[keys[name]] = int(value)
            found.append(((first, second), assignment))
        return found

    def leaves_by_name(self):
        return {name: key for key, name in self.leaves.items()}


class Simulator:
    """Bit-parallel simulation of a netlist's gates, one bit of each word a pattern."""

    def __init__(self, library, seed):
        self.library = library
        self.random = random.Random(seed)
        self.width = 0
        self.leaf_values = {}
        self.compiled = {}
        self.touched = None

    def compile(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.library[master]
            inputs = cell.inputs()

            def text(node):
                kind = node[0]
                if kind == "pin":
                    return f"v{node[1]}"
                if kind == "const":
                    return "M" if node[1] else "0"
                if kind == "not":
                    return f"({text(node[1])} ^ M)"
                operator = {"and": "&", "or": "|", "xor": "^"}[kind]
                return f"({text(node[1])} {operator} {text(node[2])})"

            tree = parse_function(cell.functions[pin], inputs)
            arguments = ", ".join(["M"] + [f"v{index}" for index in range(len(inputs))])
            self.compiled[key] = (eval(f"lambda {arguments}: {text(tree)}"), inputs)
        return self.compiled[key]

    def grow(self, count, assignments=()):
        """Adds patterns: random ones, or one for each assignment of leaves, with the rest random."""
        for index in range(count):
            assignment = assignments[index] if index < len(assignments) else {}
            for key in self.leaf_values:
                bit = assignment.get(key, self.random.getrandbits(1))
                self.leaf_values[key] |= bit << self.width
            self.width += 1

    def leaf(self, key):
        if self.touched is not None:
            self.touched.add(key)
        if key[0] == "const":
            return (1 << self.width) - 1 if key[1] == "1" else 0
        if key not in self.leaf_values:
            self.leaf_values[key] = self.random.getrandbits(self.width) if self.width else 0
        return self.leaf_values[key]

    def run(self, graph, register_keys):
        """A function that gives any net's word."""
        mask = (1 << self.width) - 1
        values = {}

        def value(bit):
            bit = graph.netlist.resolve(bit)
            stack = [bit]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = graph.leaf(current, register_keys)
                if leaf is not None:
                    values[current] = self.leaf(leaf) if leaf[0] != "undriven" else 0
                    stack.pop()
                    continue
                name, pin = graph.drivers[current]
                master, cell, pins = graph.cell(name)
                function, inputs = self.compile(master, pin)
                bits = [graph.netlist.resolve(pins.get(input_pin, "const:x")) for input_pin in inputs]
                missing = [input_bit for input_bit in bits if input_bit not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = function(mask, *(values[input_bit] for input_bit in bits))
                stack.pop()
            return values[bit]

        return value


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl_word(element) for element in item) + "}"
    text = str(item)
    if re.search(r"[\s{}\"]", text):
        fail(f"name not representable: {text}")
    return "{" + text + "}"


def edited_netlist(database, library, new_cells, rewires, removed):
    """The database's netlist with the edits made, for the second comparison."""
    edited = Netlist.__new__(Netlist)
    edited.path = database.path + " (edited)"
    edited.widths = database.widths
    edited.ports = database.ports
    edited.port_bits = database.port_bits
    edited.sources = {}
    edited.alias = dict(database.alias)
    edited.cells = dict(database.cells)

    def bit(reference):
        kind = reference[0]
        if kind == "net":
            return f"eco_net_{reference[1]}"
        if kind == "pin":
            return database.resolve(database.cells[reference[1]][1][reference[2]])
        if kind == "port":
            return reference[1]
        return f"const:{reference[1]}"

    for name, master, connections in new_cells:
        edited.cells[name] = (master, {pin: bit(reference) for pin, reference in connections})
    for name, pin, reference in rewires:
        if name == "":
            edited.alias[pin] = bit(reference)
            continue
        master, pins = edited.cells[name]
        pins = dict(pins)
        pins[pin] = bit(reference)
        edited.cells[name] = (master, pins)
    for name in removed:
        del edited.cells[name]
    return edited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database-netlist", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip-ports", nargs="*", default=[])
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--naming-synth")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(arguments.liberty)
    database = Netlist(arguments.database_netlist)
    base_synth = Netlist(arguments.base_synth)
    new_synth = Netlist(arguments.new_synth)
    old = Graph(database, library, "o")
    new = Graph(new_synth, library, "n")

    # registers by name; unread ones of the new netlist are left out, as the floorplan removes them
    pairs = unnamed_pairs(base_synth, new_synth, library)
    flattened = flattened_pairs(base_synth, new_synth, library)
    if flattened:
        print(f"registers named flat in one netlist and by row in the other, paired: {len(flattened)}")
    pairs.update(flattened)
    live = new.live()
    database_registers = {}
    for name, (master, _) in database.cells.items():
        if is_register(library, master):
            database_registers[canonical(name)] = name
    new_registers = {}
    for name, (master, _) in new_synth.cells.items():
        if is_register(library, master) and name in live:
            new_registers[canonical(pairs.get(name, name))] = name
    old_keys = {name: key for key, name in database_registers.items()}
    new_keys = {name: key for key, name in new_registers.items()}

    classes = Classes(arguments.work, "network")
    old_name = classes.add(old, old_keys, sorted(database.cells))
    new_name = classes.add(new, new_keys, sorted(live))

    # patch points: wires kept by name in the base's RTL and in the new one, whose function changed; the base's
    # copy, synthesized alone, shows which net of the database held the old function
    points = []
    if arguments.naming_synth:
        naming = Netlist(arguments.naming_synth)
        named = Graph(naming, library, "k")
        naming_pairs = unnamed_pairs(base_synth, naming, library)
        naming_pairs.update(flattened_pairs(base_synth, naming, library))
        naming_live = named.live()
        naming_keys = {}
        for name, (master, _) in naming.cells.items():
            if is_register(library, master) and name in naming_live:
                naming_keys[name] = canonical(naming_pairs.get(name, name))
        naming_name = classes.add(named, naming_keys, sorted(naming_live))
        new_kept = set(new_synth.kept)
        for bit in naming.kept:
            if bit not in new_kept:
                continue
            naming_bit = naming.resolve(bit)
            new_bit = new_synth.resolve(bit)
            naming_driver = named.drivers.get(naming_bit)
            new_driver = new.drivers.get(new_bit)
            if naming_driver is None or new_driver is None or naming_driver[0] not in naming_live \
                    or new_driver[0] not in live:
                continue
            points.append((bit, naming_name(naming_bit), new_bit))
    classes.solve()

    def old_class(bit):
        return classes.of(old_name(bit))

    def new_class(bit):
        return classes.of(new_name(bit))

    def kind_of(graph, name, pin):
        master, cell, _ = graph.cell(name)
        if cell.sequential:
            return "sequential"
        return classes.function(library, master, pin).kind()[0]

    # the database's loads, and the root of each net above its buffers
    loads = defaultdict(list)
    for name, (master, pins) in database.cells.items():
        cell = library[master]
        for pin, bit in pins.items():
            if cell.directions.get(base_pin(pin)) == "input":
                loads[database.resolve(bit)].append((name, pin))
    for bit, kind in database.port_bits.items():
        if kind == "output":
            loads[database.resolve(bit)].append(("", bit))

    def is_buffer(name, pin):
        return name != "" and kind_of(old, name, pin) == "buffer"

    def root(bit):
        bit = database.resolve(bit)
        while True:
            driver = old.drivers.get(bit)
            if driver is None or not is_buffer(*driver):
                return bit
            master, cell, pins = old.cell(driver[0])
            bit = database.resolve(pins[cell.inputs()[0]])

    # the database's net for each class: the cell that makes it, a port's first buffer, or the leaf itself
    available = defaultdict(list)
    for name, (master, pins) in sorted(database.cells.items()):
        cell = library[master]
        for output in cell.outputs():
            for pin, bit in pins.items():
                if base_pin(pin) != output:
                    continue
                transparent = not cell.sequential and kind_of(old, name, pin) in ("buffer", "inverter")
                available[old_class(bit)].append((transparent, ("pin", name, pin), database.resolve(bit)))
    for bit, kind in database.port_bits.items():
        if kind == "input":
            available[old_class(bit)].append((True, ("port", bit), database.resolve(bit)))
    for entries in available.values():
        entries.sort(key=lambda entry: entry[0])

    # a net downstream of an edit has a new function, so it is never taken for its old one
    dirty = set()

    def make_dirty(name):
        stack = [name]
        while stack:
            master, cell, pins = old.cell(stack.pop())
            if cell.sequential:
                continue
            for output in cell.outputs():
                bit = database.resolve(pins.get(output, "const:x"))
                if bit in dirty or bit.startswith("const:"):
                    continue
                dirty.add(bit)
                stack.extend(load[0] for load in loads[bit] if load[0])

    def held(found):
        for _, reference, bit in available.get(found, []):
            if bit not in dirty:
                return reference
        return None

    # endpoints: register and macro inputs, clock gate enables, output ports
    problems = []
    required = {}
    endpoints = []
    changed = defaultdict(list)
    flop_records = []
    for name in sorted(live):
        master, cell, pins = new.cell(name)
        if not cell.sequential:
            continue
        if is_register(library, master):
            counterpart = database_registers.get(new_keys[name])
        else:
            counterpart = name if name in database.cells else None
        if counterpart is None:
            if is_register(library, master):
                flop_records.append((name, master, pins))
            else:
                problems.append(f"{name} ({master}) is new and not a register")
            continue
        database_pins = database.cells[counterpart][1]
        for pin, bit in sorted(pins.items()):
            if cell.directions.get(base_pin(pin)) != "input":
                continue
            if pin not in database_pins:
                problems.append(f"{counterpart}/{pin} is not connected in the database")
                continue
            if base_pin(pin) not in cell.clocks:
                endpoints.append(((counterpart, pin), bit))
            if new_class(bit) == old_class(database_pins[pin]):
                continue
            if base_pin(pin) in cell.clocks:
                problems.append(f"the clock of {counterpart}/{pin} differs")
                continue
            required[(counterpart, pin)] = bit
            kind = "register" if is_register(library, master) else "clock gate" if cell.gate else "macro"
            changed[kind].append(f"{counterpart}/{pin}")
    for name, (master, _) in database.cells.items():
        if library[master].sequential and not is_register(library, master) and name not in live:
            problems.append(f"{name} ({master}) is gone from the new netlist")
    removed = sorted(name for key, name in database_registers.items() if key not in new_registers)

    checked_ports = []
    for bit, kind in sorted(new_synth.port_bits.items()):
        if kind != "output" or any(fnmatch.fnmatchcase(bit, pattern) for pattern in arguments.skip_ports):
            continue
        if bit not in database.port_bits:
            problems.append(f"port {bit} is not in the database")
            continue
        checked_ports.append(bit)
        driver = old.drivers.get(database.resolve(bit))
        if driver is not None and driver[0] and is_buffer(*driver):
            load = (driver[0], old.cell(driver[0])[1].inputs()[0])
        else:
            load = ("", bit)
        endpoints.append((load, bit))
        if new_class(bit) == old_class(bit):
            continue
        changed["port"].append(bit)
        required[load] = bit
    if problems:
        fail("the change is outside what an ECO on this database can take:\n  " + "\n  ".join(problems))

    # new cones, taking every net that the database already holds and that no edit changes
    counter = itertools.count()
    new_flops = {name: {pin: next(counter) for pin in library[master].outputs()} for name, master, _ in flop_records}

    def net_of(load):
        name, pin = load
        return database.resolve(pin if name == "" else database.cells[name][1][pin])

    def fan_out_order(bit):
        """The gates that a net reaches before any register, each after those that drive it."""
        order = []
        seen = set()
        stack = [(bit, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            for name, pin in loads[current]:
                if not name or name in seen:
                    continue
                master, cell, pins = old.cell(name)
                if cell.sequential:
                    continue
                seen.add(name)
                stack.append((name, True))
                for output in cell.outputs():
                    if output in pins:
                        stack.append((database.resolve(pins[output]), False))
        return [name for name in reversed(order)]

    def new_levels():
        depth = {}
        for name in live:
            master, cell, pins = new.cell(name)
            if cell.sequential:
                continue
            for output in cell.outputs():
                if output in pins:
                    stack = [new_synth.resolve(pins[output])]
                    while stack:
                        current = stack[-1]
                        if current in depth:
                            stack.pop()
                            continue
                        driver = new.drivers.get(current)
                        if driver is None or driver[0] == "" or new.cell(driver[0])[1].sequential:
                            depth[current] = 0
                            stack.pop()
                            continue
                        _, driver_cell, driver_pins = new.cell(driver[0])
                        inputs = [new_synth.resolve(driver_pins.get(pin, "const:x")) for pin in driver_cell.inputs()]
                        missing = [bit for bit in inputs if bit not in depth]
                        if missing:
                            stack.extend(missing)
                            continue
                        depth[current] = 1 + max((depth[bit] for bit in inputs), default=0)
                        stack.pop()
        return depth

    created = {}
    inverted = {}
    new_cells = []
    origins = {}

    def reference(bit, invert=False):
        bit = new_synth.resolve(bit)
        found = new_class(bit)
        if found[0] == "const":
            return ("const", found[1] ^ invert)
        if invert:
            wanted = (found[0], 1 - found[1])
            existing = held(wanted)
            if existing is not None:
                return existing
            if wanted not in inverted:
                source = reference(bit)
                inverted[wanted] = next(counter)
                cell_name = f"eco_{len(new_cells)}"
                new_cells.append((cell_name, arguments.inverter, [("A", source), ("Y", ("net", inverted[wanted]))]))
                origins[cell_name] = "inverter"
            return ("net", inverted[wanted])
        existing = held(found)
        if existing is not None:
            return existing
        driver = new.drivers.get(bit)
        if driver is None:
            fail(f"net {bit} of the new netlist has no driver")
        name, pin = driver
        if name == "":
            fail(f"port {pin} is not in the database")
        if name in new_flops:
            return ("net", new_flops[name][pin])
        master, cell, pins = new.cell(name)
        if cell.sequential:
            fail(f"{name} ({master}) of the new netlist has no counterpart in the database")
        if kind_of(new, name, pin) == "buffer":
            return reference(pins[cell.inputs()[0]])
        complement = (found[0], 1 - found[1])
        if found not in inverted and held(complement) is not None:
            return inverter_of(complement, found)
        if found in inverted:
            return ("net", inverted[found])
        if name not in created:
            created[name] = {output: next(counter) for output in cell.outputs() if output in pins}
            connections = [(input_pin, reference(pins[input_pin])) for input_pin in cell.inputs()]
            connections.extend((output, ("net", number)) for output, number in created[name].items())
            cell_name = f"eco_{len(new_cells)}"
            new_cells.append((cell_name, master, connections))
            origins[cell_name] = name
        return ("net", created[name][pin])

    def inverter_of(complement, found):
        inverted[found] = next(counter)
        cell_name = f"eco_{len(new_cells)}"
        new_cells.append((cell_name, arguments.inverter, [("A", held(complement)), ("Y", ("net", inverted[found]))]))
        origins[cell_name] = "inverter"
        return ("net", inverted[found])

    depth = new_levels()
    simulator = Simulator(library, 1)
    simulator.grow(1024)
    edited_keys = dict(old_keys)
    edited_keys.update((name, canonical(pairs.get(name, name))) for name, _, _ in flop_records)

    def fan_in_of(bits):
        found = set()
        stack = [root(bit) for bit in bits]
        while stack:
            bit = stack.pop()
            if bit in found:
                continue
            found.add(bit)
            driver = old.drivers.get(bit)
            if driver is None or driver[0] == "" or old.cell(driver[0])[1].sequential:
                continue
            _, cell, pins = old.cell(driver[0])
            stack.extend(root(pins[pin]) for pin in cell.inputs() if pin in pins)
        return found

    order_cache = {}

    def words_of(value, width):
        size = (width + 63) // 64 * 8
        return numpy.frombuffer(value.to_bytes(size, "little"), dtype=numpy.uint64)

    def build(patches, rebuilt):
        """Edits for a set of patches and of endpoints that take their whole new cone."""
        created.clear()
        inverted.clear()
        new_cells.clear()
        origins.clear()
        dirty.clear()
        rewires = []
        for net, *_ in patches:
            for name, _ in loads[net]:
                if name:
                    make_dirty(name)
        for load in rebuilt:
            if load[0]:
                make_dirty(load[0])
        for net, bit, polarity, gate, term, term_polarity in patches:
            if gate is None:
                target = reference(bit, invert=not polarity)
            else:
                driver = old.drivers[net]
                source = ("pin", driver[0], driver[1]) if driver[0] else ("port", driver[1])
                if isinstance(term, tuple):
                    first_half = reference(term[1], invert=not term[2])
                    second_half = reference(term[3], invert=not term[4])
                    number = next(counter)
                    cell_name = f"eco_{len(new_cells)}"
                    new_cells.append((cell_name, arguments.and_gate, [("A", first_half), ("B", second_half),
                                                                      ("Y", ("net", number))]))
                    origins[cell_name] = "and"
                    second = ("net", number)
                else:
                    second = reference(term, invert=not term_polarity)
                number = next(counter)
                cell_name = f"eco_{len(new_cells)}"
                master = arguments.or_gate if gate == "or" else arguments.and_gate
                new_cells.append((cell_name, master, [("A", source), ("B", second), ("Y", ("net", number))]))
                origins[cell_name] = gate
                target = ("net", number)
            rewires.extend((name, pin, target) for name, pin in loads[net])
        for load in rebuilt:
            rewires.append((load[0], load[1], reference(dict(endpoints)[load])))
        flop_lines = []
        for name, master, pins in flop_records:
            cell = library[master]
            connections = []
            clock = None
            for pin, bit in sorted(pins.items()):
                direction = cell.directions.get(base_pin(pin))
                if direction == "output":
                    connections.append((pin, ("net", new_flops[name][pin])))
                elif base_pin(pin) in cell.clocks:
                    clock = new.leaf(bit, new_keys)
                else:
                    connections.append((pin, reference(bit)))
            if clock is None or clock[0] not in ("gate", "port"):
                fail(f"new register {name} is clocked neither by a clock gate nor by a clock port")
            flop_lines.append((name, master, clock, connections))
        return rewires, flop_lines

    def differences(rewires, flop_lines):
        """Endpoints at which the edited netlist and the new one differ, by SAT sweeping."""
        flop_cells = [(name, master, connections) for name, master, _, connections in flop_lines]
        edited = edited_netlist(database, library, flop_cells + new_cells, rewires, removed)
        check = Graph(edited, library, "e")
        verify = Classes(arguments.work, "check")
        edited_name = verify.add(check, edited_keys, sorted(edited.cells))
        verify_new = verify.add(new, new_keys, sorted(live))
        verify.solve()
        found = []
        compared = []
        for (name, pin), bit in endpoints:
            compared.append(((name, pin), pin if name == "" else edited.cells[name][1].get(pin, "const:x"), bit))
        for name, master, pins in flop_records:
            for pin, bit in pins.items():
                if library[master].directions.get(base_pin(pin)) == "input" and \
                        base_pin(pin) not in library[master].clocks:
                    compared.append(((name, pin), edited.cells[name][1][pin], bit))
        for load, edited_bit, bit in compared:
            if verify.of(verify_new(bit)) != verify.of(edited_name(edited_bit)):
                found.append((load, edited_name(edited_bit), verify_new(bit), edited_bit, bit))
        return found, verify, check

    def more_patterns(found, verify, check, limit):
        bits_of = {(first, second): (edited_bit, bit) for _, first, second, edited_bit, bit in found}
        extra = []
        for (first, second), counterexample in verify.counterexamples(list(bits_of), limit):
            edited_bit, bit = bits_of[(first, second)]
            extra.extend(sharpen(counterexample, (check, edited_keys, edited_bit), (new, new_keys, bit), 16))
        return extra

    def sharpen(counterexample, first, second, repeats):
        """Patterns that keep the leaves on which a difference rests and draw the rest at random."""
        graph_a, keys_a, bit_a = first
        graph_b, keys_b, bit_b = second
        probe = Simulator(library, len(counterexample))
        probe.touched = set()
        probe.width = 1
        probe.leaf_values = dict(counterexample)
        probe.run(graph_a, keys_a)(bit_a)
        probe.run(graph_b, keys_b)(bit_b)
        support = sorted(key for key in probe.touched if key[0] != "const" and key in counterexample)
        probe.touched = None
        probe.width = 1 + len(support)
        every = (1 << probe.width) - 1
        probe.leaf_values = {key: every if value else 0 for key, value in counterexample.items()}
        for index, key in enumerate(support):
            probe.leaf_values[key] ^= 1 << (index + 1)
        miter = probe.run(graph_a, keys_a)(bit_a) ^ probe.run(graph_b, keys_b)(bit_b)
        if not miter & 1:
            return []
        fixed = {key: counterexample[key] for index, key in enumerate(support) if not (miter >> (index + 1)) & 1}
        return [dict(fixed) for _ in range(repeats)]

    # patches: a net of the database takes the function of a net of the new netlist, and every load follows.
    # Simulation proposes them: the nets tried are those whose words lie closest, and a patch must mend
    # endpoints and break none. SAT sweeping then judges them; a patch that breaks an endpoint is dropped,
    # and patterns that show the difference join the simulation.
    originally_wrong = set(required)
    point_proposals = set()
    banned = set()
    patterns = []
    first_pairs = [(old_name(net_of(load)), new_name(bit)) for load, bit in required.items()]
    bits_of = {(old_name(net_of(load)), new_name(bit)): (net_of(load), bit) for load, bit in required.items()}
    for (first, second), counterexample in classes.counterexamples(first_pairs, 48):
        old_bit, new_bit = bits_of[(first, second)]
        patterns.extend(sharpen(counterexample, (old, old_keys, old_bit), (new, new_keys, new_bit), 16))
    kept = None
    for attempt in range(8):
        if patterns:
            simulator.grow(len(patterns), patterns)
            patterns = []
        old_value = simulator.run(old, old_keys)
        new_value = simulator.run(new, new_keys)
        mask = (1 << simulator.width) - 1
        current = {}

        def now(bit):
            bit = database.resolve(bit)
            return current[bit] if bit in current else old_value(bit)

        targets = [(load, bit, new_value(bit)) for load, bit in endpoints]
        by_net = defaultdict(list)
        for index, (load, _, _) in enumerate(targets):
            by_net[net_of(load)].append(index)
        wrong = {index for index, (load, _, word) in enumerate(targets)
                 if load in originally_wrong or now(net_of(load)) != word}
        nets = sorted(fan_in_of(net_of(targets[index][0]) for index in wrong))
        row_of = {net: row for row, net in enumerate(nets)}
        table = numpy.stack([words_of(now(net), simulator.width) for net in nets])
        reach = set()
        stack = [new_synth.resolve(targets[index][1]) for index in wrong]
        while stack:
            bit = stack.pop()
            if bit in reach:
                continue
            reach.add(bit)
            driver = new.drivers.get(bit)
            if driver is None or driver[0] == "" or new.cell(driver[0])[1].sequential:
                continue
            _, cell, pins = new.cell(driver[0])
            stack.extend(new_synth.resolve(pins[pin]) for pin in cell.inputs() if pin in pins)
        candidates = sorted((bit for bit in reach if depth.get(bit, 0) > 0 and new_class(bit)[0] != "const"),
                            key=lambda bit: (depth[bit], bit))
        classes_held = {found for found, entries in available.items() if entries}

        def cone_cost(bit, counted):
            """New gates that a net's cone would need, beyond those already counted."""
            cost = 0
            stack = [new_synth.resolve(bit)]
            while stack:
                current_bit = stack.pop()
                found = new_class(current_bit)
                if found[0] == "const" or found in classes_held or found in counted:
                    continue
                counted.add(found)
                driver = new.drivers.get(current_bit)
                if driver is None or not driver[0] or new.cell(driver[0])[1].sequential:
                    continue
                _, cell, pins = new.cell(driver[0])
                if kind_of(new, *driver) != "buffer":
                    if (found[0], 1 - found[1]) in classes_held:
                        cost += 1
                        continue
                    cost += 1
                stack.extend(new_synth.resolve(pins[pin]) for pin in cell.inputs() if pin in pins)
            return cost

        counted = set()

        def cheapest(net, bit, polarity, counted):
            """The new net itself, or the old one ORed or ANDed with a smaller net of the new cone."""
            wanted = new_value(bit) if polarity else new_value(bit) ^ mask
            best = (cone_cost(bit, set(counted)) + (0 if polarity else 1), None, None, 1)
            old_word = now(net)
            must_or, must_not_or = wanted & ~old_word & mask, ~wanted & mask
            must_and, must_not_and = wanted, old_word & ~wanted & mask
            gates = []
            if not old_word & ~wanted & mask:
                gates.append(("or", must_or, must_not_or))
            if not wanted & ~old_word & mask:
                gates.append(("and", must_and, must_not_and))
            if not gates:
                return best
            seen = set()
            halves = defaultdict(list)
            stack = [new_synth.resolve(bit)]
            while stack and len(seen) < 400:
                term = stack.pop()
                if term in seen:
                    continue
                seen.add(term)
                word = new_value(term)
                for term_polarity, value in ((1, word), (0, word ^ mask)):
                    for gate, required_ones, required_zeros in gates:
                        if value & required_ones != required_ones:
                            continue
                        if not value & required_zeros:
                            cost = 1 + cone_cost(term, set(counted)) + (0 if term_polarity else 1)
                            if cost < best[0]:
                                best = (cost, gate, term, term_polarity)
                        else:
                            halves[gate].append((term, term_polarity, value))
                driver = new.drivers.get(term)
                if driver is None or not driver[0] or new.cell(driver[0])[1].sequential:
                    continue
                _, cell, pins = new.cell(driver[0])
                stack.extend(new_synth.resolve(pins[pin]) for pin in cell.inputs() if pin in pins)

            # the term as an AND of two nets of the new cone
            for gate, _, required_zeros in gates:
                found = halves[gate][:60]
                for first, second in itertools.combinations(found, 2):
                    if first[2] & second[2] & required_zeros or first[0] == second[0]:
                        continue
                    spent = set(counted)
                    cost = 2 + cone_cost(first[0], spent) + cone_cost(second[0], spent) + \
                        (0 if first[1] else 1) + (0 if second[1] else 1)
                    if cost < best[0]:
                        best = (cost, gate, ("pair", first[0], first[1], second[0], second[1]), 1)
            return best

        def trial(net, wanted):
            changed_words = {net: wanted}
            if net not in order_cache:
                order_cache[net] = fan_out_order(net)
            for name in order_cache[net]:
                master, cell, pins = old.cell(name)
                inputs_changed = any(database.resolve(pins.get(pin, "const:x")) in changed_words
                                     for pin in cell.inputs())
                if not inputs_changed:
                    continue
                for output in cell.outputs():
                    if output not in pins:
                        continue
                    function, inputs = simulator.compile(master, output)
                    values = []
                    for pin in inputs:
                        bit = database.resolve(pins.get(pin, "const:x"))
                        values.append(changed_words[bit] if bit in changed_words else now(bit))
                    result = function(mask, *values)
                    output_bit = database.resolve(pins[output])
                    if result != now(output_bit):
                        changed_words[output_bit] = result
            mended = broken = 0
            for changed_bit, value in changed_words.items():
                for index in by_net.get(changed_bit, []):
                    good = value == targets[index][2]
                    if index in wrong and good:
                        mended += 1
                    elif index not in wrong and not good:
                        broken += 1
            return mended, broken, changed_words

        def through_buffers(graph, netlist, bit):
            bit = netlist.resolve(bit)
            while True:
                driver = graph.drivers.get(bit)
                if driver is None or not driver[0] or kind_of(graph, *driver) != "buffer":
                    return bit, driver
                _, cell, pins = graph.cell(driver[0])
                bit = netlist.resolve(pins[cell.inputs()[0]])

        def divergences():
            """Where the two netlists part, walking back from each wrong endpoint through gates of one kind."""
            found = set()
            seen = set()
            stack = [(net_of(targets[index][0]), targets[index][1]) for index in wrong]
            while stack:
                old_bit, new_bit = stack.pop()
                old_bit, old_driver = through_buffers(old, database, old_bit)
                new_bit, new_driver = through_buffers(new, new_synth, new_bit)
                if (old_bit, new_bit) in seen or old_class(old_bit) == new_class(new_bit):
                    continue
                seen.add((old_bit, new_bit))
                usable = old_driver is not None and old_driver[0] and new_driver is not None and new_driver[0] \
                    and not old.cell(old_driver[0])[1].sequential and not new.cell(new_driver[0])[1].sequential
                if usable:
                    old_master, old_cell, old_pins = old.cell(old_driver[0])
                    new_master, new_cell, new_pins = new.cell(new_driver[0])
                    old_function = classes.function(library, old_master, old_driver[1])
                    new_function = classes.function(library, new_master, new_driver[1])
                    usable = len(old_cell.outputs()) == 1 and \
                        (old_function.count, old_function.table) == (new_function.count, new_function.table)
                if not usable:
                    found.add((root(old_bit), new_bit))
                    continue
                for members in old_function.classes:
                    choices = [new_synth.resolve(new_pins.get(new_function.inputs[index], "const:x"))
                               for index in members]
                    for index in members:
                        here = database.resolve(old_pins.get(old_function.inputs[index], "const:x"))
                        choice = next((bit for bit in choices if new_class(bit) == old_class(here)), choices[0])
                        choices.remove(choice)
                        stack.append((here, choice))
            return found

        patches = []
        patched = set()
        for rounds in range(3):
            if not wrong:
                break
            proposals = []
            for point, naming_net, bit in points if rounds == 0 else []:
                held_class = classes.of(naming_net)
                if held_class[0] == "const" or held_class == new_class(bit):
                    continue
                for polarity, found in ((1, held_class), (0, (held_class[0], 1 - held_class[1]))):
                    for _, _, database_bit in available.get(found, []):
                        net = root(database_bit)
                        if net in patched or (net, bit) in banned or old.drivers.get(net) is None:
                            continue
                        word = new_value(bit)
                        wanted = word if polarity else word ^ mask
                        if now(net) == wanted:
                            continue
                        mended, broken, _ = trial(net, wanted)
                        if broken == 0 and mended > 0:
                            proposals.append((mended, net, polarity, bit))
                            point_proposals.add(point)
            for net, bit in sorted(divergences()):
                if net in patched or (net, bit) in banned or old.drivers.get(net) is None:
                    continue
                word = new_value(bit)
                for polarity, wanted in ((1, word), (0, word ^ mask)):
                    if now(net) == wanted:
                        continue
                    mended, broken, _ = trial(net, wanted)
                    if broken == 0 and mended > 0:
                        proposals.append((mended, net, polarity, bit))
            for bit in candidates:
                word = new_value(bit)
                distances = numpy.bitwise_count(table ^ words_of(word, simulator.width)).sum(axis=1)
                ranked = []
                for row in numpy.argsort(distances)[:6]:
                    ranked.append((int(distances[row]), nets[row], 1, word))
                for row in numpy.argsort(-distances)[:6]:
                    ranked.append((simulator.width - int(distances[row]), nets[row], 0, word ^ mask))
                best = None
                for distance, net, polarity, wanted in sorted(ranked):
                    if not 0 < distance < simulator.width // 4 or net in patched or (net, bit) in banned:
                        continue
                    mended, broken, _ = trial(net, wanted)
                    if broken == 0 and mended > 0 and (best is None or mended > best[0]):
                        best = (mended, net, polarity, bit)
                if best is not None:
                    proposals.append(best)
            progress = False
            costed = []
            for mended, net, polarity, bit in proposals:
                plan = cheapest(net, bit, polarity, counted)
                costed.append((mended / (1 + plan[0]), mended, net, polarity, bit, plan))
            for _, _, net, polarity, bit, plan in sorted(costed, key=lambda item: (-item[0], -item[1], item[2])):
                if net in patched or not wrong:
                    continue
                word = new_value(bit)
                mended, broken, changed_words = trial(net, word if polarity else word ^ mask)
                if broken or not mended:
                    continue
                cost, gate, term, term_polarity = cheapest(net, bit, polarity, counted)
                if gate is None:
                    cone_cost(bit, counted)
                elif isinstance(term, tuple):
                    cone_cost(term[1], counted)
                    cone_cost(term[3], counted)
                else:
                    cone_cost(term, counted)
                patches.append((net, bit, polarity, gate, term, term_polarity))
                patched.add(net)
                current.update(changed_words)
                for changed_bit, value in changed_words.items():
                    if changed_bit in row_of:
                        table[row_of[changed_bit]] = words_of(value, simulator.width)
                wrong = {index for index in wrong if now(net_of(targets[index][0])) != targets[index][2]}
                progress = True
            if not progress:
                break

        rewires, flop_lines = build(patches, [])
        found, verify, check = differences(rewires, flop_lines)
        broken = [item for item in found if item[0] not in originally_wrong and item[0] in dict(endpoints)]
        print(f"attempt {attempt + 1}: {len(patches)} patches, {len(new_cells)} new gates, "
              f"{len(found)} endpoints differ, {len(broken)} of them broken by a patch"
              + (": " + " ".join(f"{item[0][0] or 'port'}/{item[0][1]}" for item in found[:6]) if found else ""))
        if not broken and all(item[0] in dict(endpoints) for item in found):
            # a candidate: this attempt's patches, with the endpoints that they leave wrong taking their whole
            # new cone; the one with the fewest new gates is kept, since later patterns can lead the search
            # to many more patches for the same endpoints
            candidate_rebuilt = sorted({item[0] for item in found})
            build(patches, candidate_rebuilt)
            if kept is None or len(new_cells) < kept[0]:
                kept = (len(new_cells), list(patches), attempt + 1)
            print(f"  candidate of attempt {attempt + 1}: {len(new_cells)} new gates with "
                  f"{len(candidate_rebuilt)} endpoints rebuilt whole")
        if broken:
            # the patches upstream of a broken endpoint go, and patterns that show the breakage are added
            upstream = fan_in_of(net_of(item[0]) for item in broken)
            for net, bit, *_ in patches:
                if net in upstream:
                    banned.add((net, bit))
            patterns = more_patterns(broken, verify, check, 24)
            continue
        if found and attempt < 7:
            patterns = more_patterns(found, verify, check, 24)
            if patterns:
                continue
        break

    # endpoints that no patch mends take their whole new cone, with the patches of the cheapest candidate
    if kept is not None:
        patches = kept[1]
        rewires, flop_lines = build(patches, [])
        found, verify, check = differences(rewires, flop_lines)
        print(f"patches of attempt {kept[2]} kept")
    rebuilt = sorted({item[0] for item in found if item[0] in dict(endpoints)})
    rewires, flop_lines = build(patches, rebuilt)
    found, verify, check = differences(rewires, flop_lines)
    if found:
        fail("the edited netlist differs from the new one at " +
             " ".join(f"{item[0][0] or 'port'}/{item[0][1]}" for item in found[:20]))
    wrong = rebuilt

    # lines for the database script
    lines = []
    for name, master, clock, connections in flop_lines:
        source = ("gate", database_name(clock[1])) if clock[0] == "gate" else ("port", clock[1])
        lines.append(["flop", database_name(name), master, source, [(pin, written(reference))
                                                                     for pin, reference in connections]])
    for name, master, connections in new_cells:
        lines.append(["cell", name, master, [(pin, written(reference)) for pin, reference in connections]])
    for name, pin, reference in rewires:
        if name == "":
            lines.append(["port", pin, written(reference)])
        else:
            lines.append(["connect", database_name(name), pin, written(reference)])
    lines.extend(["remove", database_name(name)] for name in removed)
    with open(arguments.edits, "w") as handle:
        for line in lines:
            handle.write(" ".join(tcl_word(item) for item in line) + "\n")

    report = [f"registers: {len(database_registers)} in the database, {len(new_registers)} in the new netlist",
              "changed endpoints: " + (", ".join(f"{len(items)} {kind}" for kind, items in sorted(changed.items()))
                                       or "none"),
              f"patch points: {len(points)} kept bits, {len(point_proposals)} of them proposed",
              f"patched nets: {len(patches)}",
              f"endpoints rebuilt whole: {len(wrong)}",
              f"pins rewired: {len(rewires)}",
              f"new registers: {len(flop_records)}",
              f"removed registers: {len(removed)}",
              f"new gates: {len(new_cells)}",
              f"edited netlist equal to the new one at {len(checked_ports)} ports and every register, clock gate "
              "and macro input"]
    details = []
    for kind, items in sorted(changed.items()):
        details.extend(f"changed {kind} {item}" for item in items)
    details.extend(f"new register {name} ({master})" for name, master, _ in flop_records)
    details.extend(f"removed register {name}" for name in removed)
    for net, bit, polarity, gate, term, term_polarity in patches:
        if gate is None:
            details.append(f"patched net {net} with {'' if polarity else 'the complement of '}{bit}")
        elif isinstance(term, tuple):
            details.append(f"patched net {net} with an {gate.upper()} of itself and the AND of "
                           f"{'' if term[2] else 'the complement of '}{term[1]} and "
                           f"{'' if term[4] else 'the complement of '}{term[3]}")
        else:
            details.append(f"patched net {net} with an {gate.upper()} of itself and "
                           f"{'' if term_polarity else 'the complement of '}{term}")
    details.extend(f"new gate {name} {master} for {origins[name]} drives net {connections[-1][1][1]}"
                   for name, master, connections in new_cells)
    details.extend(f"rewired {name or 'port'}/{pin} to {' '.join(map(str, written(reference)))}"
                   for name, pin, reference in rewires)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report + details) + "\n")
    print("\n".join(report))


def written(reference):
    if reference[0] == "pin":
        return ["pin", database_name(reference[1]), reference[2]]
    return list(reference)


if __name__ == "__main__":
    main()
