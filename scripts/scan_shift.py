#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan chain tracing and shift simulation of a netlist
# =============================================================================

import argparse
import concurrent.futures
import glob
import os
import random
import re
import sys
import time

from sim_common import (FINISH_LINE, ROOT, Report, check_simulator, compile_bench, find_cells,
                        netlist_files, renamed_netlist, run_logged, rvt_names)

BENCH_TOP = "scan_shift_tb"

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL|SRAM)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)

KIT_MODULE   = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);", re.S | re.M)
MODEL_PORT   = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")

SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xzXZ]+)$")
ERRORS     = r"error|Unknown module|not found"

# Output buffers of the kit's flops and latches
STATE_OUTPUT = re.compile(r"^(\s*buf)(\s*\(\s*QN?\s*,\s*int_fwire_IQN?\s*\)\s*;)", re.M)


class CheckError(Exception):
    pass


# =============================================================================
# Cells and SRAM models
# =============================================================================

class CellLibrary:

    def __init__(self, cell_files, model_files):
        self.inputs = {}
        self.outputs = {}
        self.function = {}
        self.macros = set()
        for path in cell_files:
            with open(path, errors="replace") as source:
                text = source.read()
            for name, _, body in KIT_MODULE.findall(text):
                inputs = [pin for group in re.findall(r"^\s*input\s+([^;]+);", body, re.M)
                          for pin in re.split(r"\s*,\s*", group.strip())]
                outputs = [pin for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                           for pin in re.split(r"\s*,\s*", group.strip())]
                self.inputs[name] = inputs
                self.outputs[name] = outputs
                gates = re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body, re.M)
                if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
                    kind, target, origin = gates[0]
                    if target == outputs[0] and origin == inputs[0]:
                        self.function[name] = "inverter" if kind == "not" else "buffer"
        for path in model_files:
            with open(path, errors="replace") as source:
                text = source.read()
            for name, header in MODEL_MODULE.findall(text):
                ports = MODEL_PORT.findall(header)
                self.inputs[name] = [pin for direction, pin in ports if direction != "output"]
                self.outputs[name] = [pin for direction, pin in ports if direction != "input"]
                self.macros.add(name)

    @staticmethod
    def model(cell):
        return rvt_names(cell)

    def known(self, cell):
        return self.model(cell) in self.inputs

    def kind(self, cell):
        model = self.model(cell)
        base = CELL_SUFFIX.sub("", cell)
        if model not in self.inputs:
            return None
        if model in self.macros:
            return "macro"
        if "SI" in self.inputs[model] and "QN" in self.outputs[model]:
            return "scan"
        if base.startswith("DFF"):
            return "flop"
        if base.startswith(("DLL", "DHL")):
            return "latch"
        if base.startswith("ICG"):
            return "gate"
        return self.function.get(model, "logic")


# =============================================================================
# Netlist reader
# =============================================================================

class Module:

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Instance:

    __slots__ = ("cell", "name", "connections", "span", "pin_spans")

    def __init__(self, cell, name, connections, span, pin_spans):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.span = span
        self.pin_spans = pin_spans


class Reader:

    def __init__(self, path):
        self.path = path
        with open(path, errors="replace") as source:
            self.text = source.read()
        self.tokens = self._tokens()
        self.ahead = None
        self.advance()

    def _tokens(self):
        line = 1
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            value = match.group()
            if kind in ("space", "comment"):
                line += value.count("\n")
                continue
            if kind == "other":
                raise CheckError(f"{self.path}:{line}: unexpected character {value!r}")
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line, match.start(), match.end()
        yield "end", "end of file", line, len(self.text), len(self.text)

    def advance(self):
        current = self.ahead
        self.ahead = next(self.tokens, self.ahead)
        return current

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.ahead[2]}: {message}")

    def expect(self, value):
        token = self.advance()
        if token[1] != value or token[0] in ("escaped", "end"):
            self.fail(f"expected {value!r}, found {token[1]!r}")
        return token

    def name(self):
        token = self.advance()
        if token[0] not in ("word", "escaped"):
            self.fail(f"expected a name, found {token[1]!r}")
        return token[1]

    def integer(self):
        token = self.advance()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(f"expected an integer, found {token[1]!r}")
        return int(token[1])

    def peek(self, value):
        return self.ahead[1] == value and self.ahead[0] == "symbol"

    # Statements
    def modules(self):
        found = []
        while self.ahead[0] != "end":
            if self.ahead[1] != "module":
                self.fail(f"expected 'module', found {self.ahead[1]!r}")
            found.append(self.module())
        return found

    def module(self):
        self.advance()
        module = Module(self.name(), self.path)
        if self.peek("#"):
            self.fail("parameterised modules are not read")
        if self.peek("("):
            self.advance()
            while not self.peek(")"):
                if self.ahead[1] in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read")
                module.ports.append(self.name())
                if self.peek(","):
                    self.advance()
            self.advance()
        self.expect(";")

        while True:
            kind, text = self.ahead[:2]
            if kind == "end":
                self.fail(f"module {module.name} has no endmodule")
            if kind == "word" and text == "endmodule":
                self.advance()
                return module
            if kind == "word" and text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif kind == "word" and text == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        keyword = self.advance()[1]
        if self.ahead[1] in ("wire", "reg", "logic"):
            self.advance()
        span = None
        if self.peek("["):
            self.advance()
            high = self.integer()
            self.expect(":")
            low = self.integer()
            self.expect("]")
            span = (high, low)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            elif keyword in ("supply0", "supply1"):
                module.assigns.append((module.bits(name), [("'const", keyword[-1])]))
            if self.peek(","):
                self.advance()
                continue
            self.expect(";")
            return

    def assignment(self, module):
        self.advance()
        target = self.expression(module)
        self.expect("=")
        source = self.expression(module)
        self.expect(";")
        module.assigns.append((target, source))

    def instance(self, module):
        start = self.ahead[3]
        cell = self.name()
        if self.peek("#"):
            self.fail(f"parameters on instances of {cell} are not read")
        name = self.name()
        connections = {}
        pin_spans = {}
        self.expect("(")
        while not self.peek(")"):
            if not self.peek("."):
                self.fail(f"{cell} {name}: positional connections are not read")
            self.advance()
            pin = self.name()
            opening = self.expect("(")
            connections[pin] = [] if self.peek(")") else self.expression(module)
            closing = self.expect(")")
            pin_spans[pin] = (opening[4], closing[3])
            if self.peek(","):
                self.advance()
        self.advance()
        end = self.expect(";")[4]
        module.instances.append(Instance(cell, name, connections, (start, end), pin_spans))

    # Expressions, as lists of bits with the most significant first
    def expression(self, module):
        kind, text = self.ahead[:2]
        if kind == "symbol" and text == "{":
            self.advance()
            if self.ahead[0] == "number" and self.ahead[1].isdigit():
                count = self.integer()
                self.expect("{")
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek(","):
                    self.advance()
                    continue
                self.expect("}")
                return bits
        if kind == "number":
            self.advance()
            return constant_bits(text)
        name = self.name()
        if not self.peek("["):
            return module.bits(name)
        self.advance()
        high = self.integer()
        if self.peek(":"):
            self.advance()
            low = self.integer()
            self.expect("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.expect("]")
        return [(name, high)]


def constant_bits(text):
    if "'" not in text:
        return [("'const", bit) for bit in format(int(text), "032b")]
    size, value = text.split("'", 1)
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "").strip().lower()
    width = int(size) if size else 32
    if radix == "b":
        bits = list(digits)
    elif radix == "h":
        bits = [bit for digit in digits for bit in (digit * 4 if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif radix == "o":
        bits = [bit for digit in digits for bit in (digit * 3 if digit in "xz?" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    bits = (["0"] * width + bits)[-width:]
    return [("'const", bit) for bit in bits]


# =============================================================================
# Flattening
# =============================================================================

class Leaf:

    __slots__ = ("path", "cell", "pins", "module", "index", "kind")

    def __init__(self, path, cell, pins, module, index, kind):
        self.path = path
        self.cell = cell
        self.pins = pins
        self.module = module
        self.index = index
        self.kind = kind


class Design:

    def __init__(self, modules, top, library):
        self.modules = modules
        self.library = library
        self.parent = []
        self.nets = {}
        self.leaves = []
        self.unknown_cells = set()
        self.top = modules[top]
        self.port_ids = {}
        self.scope_paths = {}
        self._elaborate(self.top, "", None)
        self.loads = {}
        self.drivers = {}
        self._connect()

    def _id(self, key):
        found = self.nets.get(key)
        if found is None:
            found = len(self.parent)
            self.parent.append(found)
            self.nets[key] = found
        return found

    def find(self, node):
        parent = self.parent
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def _union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def _bit_id(self, scope, bit):
        if bit[0] == "'const":
            return self._id(("'const", bit[1]))
        return self._id((scope, bit[0], bit[1]))

    def _elaborate(self, module, path, bindings):
        scope = len(self.scope_paths)
        self.scope_paths[scope] = path
        if bindings is None:
            for port in module.ports:
                for bit in module.bits(port):
                    self.port_ids[bit] = self._bit_id(scope, bit)
        else:
            for bit, outer in bindings.items():
                self._union(self._bit_id(scope, bit), outer)

        for target, source in module.assigns:
            for left, right in zip(reversed(target), reversed(source)):
                self._union(self._bit_id(scope, left), self._bit_id(scope, right))

        for index, instance in enumerate(module.instances):
            full = f"{path}{instance.name}"
            child = self.modules.get(instance.cell)
            if child is not None:
                inner = {}
                for pin, bits in instance.connections.items():
                    if pin not in child.direction:
                        raise CheckError(f"{full}: module {instance.cell} has no port {pin}")
                    for bit, outer in zip(reversed(child.bits(pin)), reversed(bits)):
                        inner[bit] = self._bit_id(scope, outer)
                self._elaborate(child, f"{full}/", inner)
                continue
            if not self.library.known(instance.cell):
                self.unknown_cells.add(instance.cell)
            pins = {}
            for pin, bits in instance.connections.items():
                if len(bits) == 1:
                    pins[pin] = self._bit_id(scope, bits[0])
            self.leaves.append(Leaf(full, instance.cell, pins, module.name, index,
                                    self.library.kind(instance.cell)))

    def _connect(self):
        library = self.library
        for number, leaf in enumerate(self.leaves):
            outputs = library.outputs.get(library.model(leaf.cell), ())
            for pin, node in leaf.pins.items():
                table = self.drivers if pin in outputs else self.loads
                table.setdefault(self.find(node), []).append((number, pin))
        for (name, index), node in self.port_ids.items():
            if self.top.direction.get(name) == "input":
                self.drivers.setdefault(self.find(node), []).append((None, f"{name}[{index}]"))
        for key, node in self.nets.items():
            if key[0] == "'const":
                self.drivers.setdefault(self.find(node), []).append((None, f"1'b{key[1]}"))

    def pin_net(self, leaf, pin):
        return self.find(leaf.pins[pin]) if pin in leaf.pins else None

    def net_name(self, node):
        for key, other in self.nets.items():
            if key[0] != "'const" and self.find(other) == node:
                scope, name, index = key
                bit = "" if index is None else f"[{index}]"
                return f"{self.scope_paths[scope]}{name}{bit}"
        return f"net {node}"


# =============================================================================
# Chain tracing
# =============================================================================

def trace_chains(design, chains):
    library = design.library
    outputs = {design.find(design.port_ids[("scan_out", k)]): k for k in range(chains)}

    def sinks(start):
        found = []
        shorted = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            node, parity = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if len(design.drivers.get(node, ())) != 1:
                shorted.append(node)
            if node in outputs:
                found.append(("out", outputs[node], parity))
            for number, pin in design.loads.get(node, ()):
                leaf = design.leaves[number]
                if leaf.kind == "scan" and pin == "SI":
                    found.append(("scan", number, parity))
                elif leaf.kind in ("buffer", "inverter"):
                    output = library.outputs[library.model(leaf.cell)][0]
                    if output in leaf.pins:
                        stack.append((design.pin_net(leaf, output), parity ^ (leaf.kind == "inverter")))
                elif leaf.kind == "latch" and pin == "D" and "Q" in leaf.pins:
                    stack.append((design.pin_net(leaf, "Q"), parity))
        return found, shorted

    results = []
    on_chain = set()
    for k in range(chains):
        node = design.find(design.port_ids[("scan_in", k)])
        flops = []
        parity = 0
        error = None
        visited = set()
        while True:
            where = f"after {design.leaves[flops[-1]].path}" if flops else f"at scan_in[{k}]"
            found, shorted = sinks(node)
            if shorted:
                count = len(design.drivers.get(shorted[0], ()))
                error = f"{design.net_name(shorted[0])} {where} has {count} drivers"
                break
            if not found:
                error = f"breaks {where}: no scan input or scan_out[{k}] reached ({len(flops)} flops so far)"
                break
            if len(found) > 1:
                names = ", ".join(f"scan_out[{item}]" if kind == "out" else design.leaves[item].path
                                  for kind, item, _ in found[:4])
                error = f"forks {where} into {names}"
                break
            kind, item, step = found[0]
            parity ^= step
            if kind == "out":
                if item != k:
                    error = f"ends on scan_out[{item}] {where}"
                break
            if item in visited:
                error = f"loops back to {design.leaves[item].path} {where}"
                break
            visited.add(item)
            flops.append(item)
            parity ^= 1
            node = design.pin_net(design.leaves[item], "QN")
            if node is None:
                error = f"{design.leaves[item].path} has no QN connection"
                break
        on_chain |= visited
        results.append((flops, parity, error))

    scan_flops = [number for number, leaf in enumerate(design.leaves) if leaf.kind == "scan"]
    plain_flops = [number for number, leaf in enumerate(design.leaves) if leaf.kind == "flop"]
    off_chain = [number for number in scan_flops if number not in on_chain]
    return results, scan_flops, plain_flops, off_chain


# =============================================================================
# Scan cone
# =============================================================================

# In shift the functional logic only feeds pins that scan_en masks, so the
# simulation keeps every driver that reaches scan_out, SI, SE or a clock pin
# and holds the masked pins at X: a flop that does not select SI then shows X.
MASKED_PIN = {"scan": "D", "flop": "D", "gate": "ENA"}


def scan_cone(design, group):
    library = design.library
    pending = [design.find(design.port_ids[("scan_out", k)]) for k in group]
    seen = set()
    kept = set()
    masked = set()
    while pending:
        node = pending.pop()
        if node in seen:
            continue
        seen.add(node)
        for number, _ in design.drivers.get(node, ()):
            if number is None or number in kept:
                continue
            kept.add(number)
            leaf = design.leaves[number]
            if leaf.kind in ("macro", None):
                continue
            for pin in library.inputs[library.model(leaf.cell)]:
                if pin == MASKED_PIN.get(leaf.kind):
                    masked.add((leaf.module, leaf.index, pin))
                elif pin in leaf.pins:
                    pending.append(design.pin_net(leaf, pin))
    return kept, masked


def write_cone(design, kept, masked, netlists, work):
    keep = {(design.leaves[number].module, design.leaves[number].index) for number in kept}
    edits = {path: [] for path in netlists}
    for module in design.modules.values():
        for index, instance in enumerate(module.instances):
            if instance.cell in design.modules:
                continue
            if (module.name, index) not in keep:
                edits[module.path].append((*instance.span, ""))
                continue
            for pin, span in instance.pin_spans.items():
                if (module.name, index, pin) in masked:
                    edits[module.path].append((*span, "1'bx"))
    targets = []
    for path in netlists:
        with open(path, errors="replace") as source:
            text = source.read()
        pieces = []
        position = 0
        for start, end, replacement in sorted(edits[path]):
            pieces.append(text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(text[position:])
        target = os.path.join(work, f"cone{len(targets)}_{os.path.basename(path)}")
        with open(target, "w") as copy:
            copy.write(rvt_names("".join(pieces)))
        targets.append(target)
    return targets


def write_full(netlists, work):
    return [renamed_netlist(path, work, number)[0] for number, path in enumerate(netlists)]


# Give every kit flop and latch output a 10 ps delay. The models have none,
# so a flop whose clock passes more buffers than its predecessor's would take
# the predecessor's new value in the same time step and drop out of the chain.
def write_cells(cell_files, work):
    targets = []
    delayed = 0
    for path in cell_files:
        with open(path, errors="replace") as source:
            text, count = STATE_OUTPUT.subn(r"\1 #(0.01)\2", source.read())
        target = os.path.join(work, f"delayed_{os.path.basename(path)}")
        with open(target, "w") as copy:
            copy.write(text)
        targets.append(target)
        delayed += count
    return targets, delayed


# =============================================================================
# Simulation
# =============================================================================

def write_bench(path, module, chains, clocks, half_period, cycles):
    lines = ["`timescale 1ns/1ps", "", f"module {BENCH_TOP};", "",
             "  reg test_clock;",
             f"  reg  [{chains - 1}:0] scan_drive;",
             f"  wire [{chains - 1}:0] scan_seen;",
             f"  reg  [{chains - 1}:0] stimulus [0:{cycles - 1}];",
             "  integer cycle;", ""]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == "scan_in":
            connections.append(f".{port}(scan_drive)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_seen)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif direction == "input" and port in clocks:
            connections.append(f".{port}(test_clock)")
        elif direction == "input":
            width = len(module.bits(port))
            value = "1" if port.endswith("_n") else "0"
            connections.append(f".{port}({{{width}{{1'b{value}}}}})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines += ["  );", "",
              "  initial begin",
              "    test_clock = 1'b0;",
              f"    forever #{half_period} test_clock = ~test_clock;",
              "  end", "",
              "  // Inputs change on falling edges, outputs are read 1 ps before rising ones",
              "  initial begin",
              "    $readmemb(\"stimulus.mem\", stimulus);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_drive = stimulus[cycle];",
              f"      #({half_period} - 0.001);",
              "      $display(\"SHIFT %0d %b\", cycle, scan_seen);",
              "      @(negedge test_clock);",
              "    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end", "",
              "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def make_patterns(chains, cycles, seed):
    patterns = []
    for k in range(chains):
        generator = random.Random(seed * 1000 + k)
        walk = [1 if step % (chains + 1) == k else 0 for step in range(2 * (chains + 1))]
        walk += [0 if step % (chains + 2) == k else 1 for step in range(2 * (chains + 2))]
        rest = [generator.randint(0, 1) for _ in range(cycles - len(walk))]
        patterns.append((walk + rest)[:cycles])
    return patterns


def match_delay(seen, pattern, delay, parity):
    for cycle in range(delay, len(seen)):
        if seen[cycle] != str(pattern[cycle - delay] ^ parity):
            return cycle
    return None


def find_source(stream, patterns, own, cycles):
    for source in [own] + [index for index in range(len(patterns)) if index != own]:
        for delay in range(0, cycles - 32):
            for parity in (0, 1):
                if match_delay(stream, patterns[source], delay, parity) is None:
                    return source, delay, parity
    return None


# =============================================================================
# Steps
# =============================================================================

def read_design(netlists, library, args):
    modules = {}
    for path in netlists:
        for module in Reader(path).modules():
            modules[module.name] = module
    instantiated = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in instantiated]
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top is None or top not in modules:
        raise CheckError(f"top module not found among {', '.join(sorted(modules))}; give --top")
    module = modules[top]
    for port, direction in (("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")):
        if module.direction.get(port) != direction:
            raise CheckError(f"{top} has no {direction} {port}")
    for port in ("scan_in", "scan_out"):
        if len(module.bits(port)) != args.chains:
            raise CheckError(f"{top} has {len(module.bits(port))} bits of {port}, not {args.chains}")
    design = Design(modules, top, library)
    if design.unknown_cells:
        names = ", ".join(sorted(design.unknown_cells)[:6])
        raise CheckError(f"{len(design.unknown_cells)} cells without a model: {names}")
    return design


def read_shift(output, chains):
    seen = {}
    ended = False
    stray = []
    for raw in output.splitlines():
        line = raw.strip()
        match = SHIFT_LINE.match(line)
        if match and len(match.group(2)) == chains:
            seen[int(match.group(1))] = match.group(2).lower()
        elif line == "SHIFT END":
            ended = True
        elif line and not FINISH_LINE.match(line):
            stray.append(line)
    return seen, ended, stray


def compare(report, results, patterns, seen, group, chains, cycles):
    for k in group:
        flops, parity, error = results[k]
        stream = [seen[cycle][chains - 1 - k] for cycle in range(cycles)]
        sense = "inverted" if parity else "not inverted"
        if error is None:
            wrong = match_delay(stream, patterns[k], len(flops), parity)
            if wrong is None:
                report.line(True, "shift", f"chain {k}", f"output is the input delayed {len(flops)} cycles, "
                            f"{sense}, over {cycles - len(flops)} cycles")
                continue
            detail = f"differs from the input delayed {len(flops)}, {sense}, at cycle {wrong} " \
                     f"(read {stream[wrong]})"
        else:
            detail = "no traced length"
        found = find_source(stream, patterns, k, cycles)
        if found:
            source, delay, guess = found
            origin = "the input" if source == k else f"the input of scan_in[{source}]"
            detail += f"; output matches {origin} delayed {delay}, {'inverted' if guess else 'not inverted'}"
        else:
            detail += "; output matches no delay of any chain's input"
        report.line(False, "shift", f"chain {k}", detail)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift patterns through them.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist (.v) or database (.odb); repeat for the partition under a top")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the top")
    parser.add_argument("--top", help="top module, default: the one no other module instantiates")
    parser.add_argument("--models", nargs="*", help="SRAM models, default: rtl/macros/*.sv")
    parser.add_argument("--cells", help="kit cell models, default: $FLOW_HOME/platforms/asap7/verilog/stdcell")
    parser.add_argument("--clocks", default="clk,cfg_clk", help="clock inputs driven by the shift clock")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan cone")
    parser.add_argument("--jobs", type=int, default=1, help="simulations run side by side, each on its share of the chains")
    parser.add_argument("--work", help="run folder, default: build/checks/scan_shift/<folder>_<name> of the first netlist")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    report = Report(6, 11)
    first = os.path.abspath(args.netlist[0])
    stem = os.path.basename(os.path.dirname(first)) + "_" + os.path.splitext(os.path.basename(first))[0]
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "checks", "scan_shift", stem))

    # Tools and files
    check_simulator(report)
    cell_files = find_cells(args.cells, report)
    models = args.models if args.models is not None else sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
    for path in list(args.netlist) + list(models):
        if not os.path.isfile(path):
            report.line(False, "setup", "file", f"missing {path}")
    if args.chains < 1:
        report.line(False, "setup", "chains", f"chain count {args.chains} is not positive")
    if report.failed:
        return report.close()
    os.makedirs(work, exist_ok=True)

    # Netlists
    netlists = netlist_files(args.netlist, work, args.timeout, report, ERRORS)
    if netlists is None:
        return report.close()

    start = time.monotonic()
    library = CellLibrary(cell_files, models)
    try:
        design = read_design(netlists, library, args)
    except CheckError as problem:
        report.line(False, "read", "netlist", str(problem))
        return report.close()
    report.line(True, "read", "netlist", f"{design.top.name}, {len(design.leaves)} cells in "
                f"{time.monotonic() - start:.1f} s")

    # Trace
    results, scan_flops, plain_flops, off_chain = trace_chains(design, args.chains)
    for k, (flops, parity, error) in enumerate(results):
        sense = "inverting" if parity else "non-inverting"
        if error:
            report.line(False, "trace", f"chain {k}", error)
        else:
            report.line(True, "trace", f"chain {k}", f"{len(flops)} flops, {sense}")
    if off_chain or plain_flops:
        names = ", ".join(design.leaves[number].path for number in (off_chain + plain_flops)[:4])
        report.line(False, "trace", "coverage", f"{len(off_chain)} scan flops on no chain and "
                    f"{len(plain_flops)} flops without scan, such as {names}")
    else:
        report.line(True, "trace", "coverage", f"all {len(scan_flops)} flops on the {args.chains} chains")

    # Patterns, each judged over more cycles than the longest chain holds
    longest = max([len(flops) for flops, _, _ in results] + [1])
    cycles = 2 * longest + 33
    patterns = make_patterns(args.chains, cycles, args.seed)
    stimulus = "".join("".join(str(patterns[k][cycle]) for k in reversed(range(args.chains))) + "\n"
                       for cycle in range(cycles))

    # Sources and compile, one run per group of chains
    sim_cells, delayed = write_cells(cell_files, work)
    if delayed == 0:
        report.line(False, "setup", "cells", "no flop or latch output found to delay in the cell models")
        return report.close()
    jobs = 1 if args.full else max(1, min(args.jobs, args.chains))
    clocks = {name.strip() for name in args.clocks.split(",") if name.strip()}
    runs = []
    for job in range(jobs):
        group = list(range(job, args.chains, jobs))
        folder = work if jobs == 1 else os.path.join(work, f"job{job}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.mem"), "w") as memory:
            memory.write(stimulus)
        if args.full:
            sources = write_full(netlists, folder)
            scope = f"all {len(design.leaves)} cells"
        else:
            kept, masked = scan_cone(design, group)
            sources = write_cone(design, kept, masked, netlists, folder)
            scope = f"scan cone of {len(kept)} cells, {len(masked)} masked pins at X"
        bench = os.path.join(folder, "scan_shift_tb.v")
        write_bench(bench, design.top, args.chains, clocks, args.period_ns / 2, cycles)

        image = os.path.join(folder, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP, bench] + sources
        for path in list(models) + sim_cells:
            command += ["-l", os.path.abspath(path)]
        name = "compile" if jobs == 1 else f"compile {job}"
        seconds = compile_bench(command, os.path.join(folder, "compile.log"), args.timeout, report,
                                "sim", name, "", ERRORS)
        if seconds is None:
            return report.close()
        chains_text = "" if jobs == 1 else f"chains {', '.join(map(str, group))}: "
        report.line(True, "sim", name, f"{chains_text}{scope} in {seconds:.1f} s")
        runs.append((group, folder, image))

    # Shift
    def shift(run):
        _, folder, image = run
        return run_logged(["vvp", "-n", image], os.path.join(folder, "simulate.log"), args.timeout, cwd=folder)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(shift, runs))
    for job, ((group, _, _), (returncode, output, seconds)) in enumerate(zip(runs, outcomes)):
        seen, ended, stray = read_shift(output, args.chains)
        name = "run" if jobs == 1 else f"run {job}"
        for line in stray[:5]:
            report.line(False, "sim", name, f"unexpected line: {line}")
        complete = ended and returncode == 0 and len(seen) == cycles
        report.line(complete, "sim", name, f"{len(seen)} of {cycles} shift cycles at {args.period_ns:g} ns in "
                    f"{seconds:.1f} s" + ("" if complete else f", bench did not reach its end (exit {returncode})"))
        if complete:
            compare(report, results, patterns, seen, group, args.chains, cycles)
    return report.close()

if __name__ == "__main__":
    sys.exit(main())
