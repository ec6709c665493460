#!/usr/bin/env python3
# Fan-in cones of the registers that a functional change touches, cut at nets the base already has
import argparse
import gzip
import os
import random
import re
import sys
import time
from collections import defaultdict


class EcoError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error.strerror}")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.pin_order = []
        self.functions = {}
        self.clock_pins = set()
        self.sequential = None
        self.state_vars = ()
        self.next_state = None
        self.clear_preset = False
        self.clock_gating = False

    def finish(self):
        self.input_pins = [pin for pin in self.pin_order if self.directions[pin] == "input"]
        self.output_pins = [pin for pin in self.pin_order if self.directions[pin] == "output"]

    def inputs(self):
        return self.input_pins

    def outputs(self):
        return self.output_pins


LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(\s*([^(){};]*?)\s*\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\[\s\S])*"|[^;{}\n]*?)\s*;')


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


LIBERTY_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "statetable"}


def skip_group(text, position, path):
    depth = 1
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise EcoError(f"{path}: unbalanced braces")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return position


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
        stack = []
        cell = None
        pin = None
        position = 0
        while True:
            match = LIBERTY_ITEM.search(text, position)
            if not match:
                break
            position = match.end()
            group, argument, close, attribute, value = match.groups()
            # Timing and power tables are most of the file and are not needed
            if group and group not in LIBERTY_GROUPS:
                position = skip_group(text, position, path)
                continue
            if close:
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                continue
            if group:
                depth = len(stack)
                stack.append(group)
                name = unquote(argument)
                if group == "cell" and depth == 1:
                    cell = LibCell(name)
                    if name not in cells:
                        cells[name] = cell
                    else:
                        cell = LibCell(name)
                elif cell is not None and depth == 2 and group in ("pin", "bus"):
                    pin = name
                    if pin not in cell.directions:
                        cell.pin_order.append(pin)
                        cell.directions[pin] = None
                elif cell is not None and depth == 2 and group in ("ff", "latch", "statetable"):
                    if cell.sequential is None or group != "statetable":
                        cell.sequential = group
                        cell.state_vars = tuple(unquote(part) for part in argument.split(","))
                continue
            if cell is None or not stack:
                continue
            depth = len(stack)
            kind = stack[-1]
            value = unquote(value)
            if depth == 3 and kind in ("pin", "bus") and pin is not None:
                if attribute == "direction":
                    cell.directions[pin] = value
                elif attribute in ("function", "state_function"):
                    cell.functions[pin] = value.replace("\\\n", " ")
                elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clock_pins.add(pin)
            elif depth == 3 and kind in ("ff", "latch"):
                if attribute in ("next_state", "data_in"):
                    cell.next_state = value
                elif attribute in ("clear", "preset"):
                    cell.clear_preset = True
            elif depth == 2 and kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.clock_gating = True
        if stack:
            raise EcoError(f"{path}: unbalanced braces")
    for cell in cells.values():
        cell.finish()
    return cells


# Boolean functions
# Liberty binds inversion tightest, then XOR, AND (also by juxtaposition), OR.

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'*&+|^()]))")


def compile_function(text, cell_name, pin):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise EcoError(f"cannot parse function of {cell_name}/{pin}: \"{text}\"")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    names = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        index[0] += 1
        return token

    def fail():
        raise EcoError(f"cannot parse function of {cell_name}/{pin}: \"{text}\"")

    def primary():
        kind, value = take()
        if kind == "name":
            if value not in names:
                names.append(value)
            result = f"v{names.index(value)}"
        elif kind == "const":
            result = "M" if value == "1" else "0"
        elif (kind, value) == ("op", "("):
            result = f"({disjunction()})"
            if take() != ("op", ")"):
                fail()
        elif (kind, value) == ("op", "!"):
            return f"(M ^ {primary()})"
        else:
            fail()
        while peek() == ("op", "'"):
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or value in ("(", "!")):
                break
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            result = f"({result} | {conjunction()})"
        return result

    if not tokens:
        fail()
    expression = disjunction()
    if index[0] != len(tokens):
        fail()
    arguments = ", ".join(["M"] + [f"v{i}" for i in range(len(names))])
    return eval(f"lambda {arguments}: {expression}"), names


COMPILED = {}


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
UNSUPPORTED = {"supply0", "supply1", "parameter", "localparam", "defparam", "initial", "always", "generate",
               "function", "task", "specify", "genvar", "integer", "real", "time"}
CONST0 = "1'b0"
CONST1 = "1'b1"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def literal_bits(token, where):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        raise EcoError(f"{where}: unknown value {token} in a connection")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else max(value.bit_length(), 1)
    return [CONST1 if (value >> bit) & 1 else CONST0 for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = []
        self.instances = []
        self.assigns = []
        self.buses = {}
        self.parse(top)

    def parse(self, top):
        text = read_text(self.path)
        # Comments keep their line breaks, so that messages give the right line
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", lambda match: " " + "\n" * match.group().count("\n"),
                      text, flags=re.S)
        matches = list(VERILOG_TOKEN.finditer(text))
        tokens = [match.group() for match in matches]
        self.starts = [match.start() for match in matches]
        self.text = text
        self.tokens = tokens
        self.position = 0
        modules = []
        while self.position < len(tokens):
            if tokens[self.position] == "module":
                self.position += 1
                name = self.normal(self.take())
                modules.append(name)
                if name == top:
                    self.module()
                    continue
                while self.position < len(tokens) and tokens[self.position] != "endmodule":
                    self.position += 1
            self.position += 1
        if top not in modules:
            raise EcoError(f"{self.path}: no module {top}")
        self.other_modules = set(modules) - {top}
        del self.tokens, self.starts, self.text

    def where(self):
        index = min(max(self.position - 1, 0), len(self.starts) - 1)
        return f"{self.path}:{self.text.count(chr(10), 0, self.starts[index]) + 1}"

    def take(self):
        if self.position >= len(self.tokens):
            raise EcoError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            raise EcoError(f"{self.where()}: expected '{token}', found '{found}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def normal(name):
        if name.startswith("\\") and SIMPLE_NAME.match(name[1:]):
            return name[1:]
        return name

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise EcoError(f"{self.where()}: expected a number, found '{token}'")
        return int(token)

    def range_(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def module(self):
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise EcoError(f"{self.path}: ANSI port declarations are not supported")
            self.take()
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                if token == "inout":
                    raise EcoError(f"{self.where()}: inout ports are not supported")
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                bits = self.range_()
                for name in self.names():
                    if bits:
                        self.buses[name] = bits
                        self.ports += [(token, f"{name}[{bit}]") for bit in self.span(*bits)]
                    else:
                        self.ports.append((token, name))
            elif token in ("wire", "tri", "reg", "logic"):
                bits = self.range_()
                for name in self.names():
                    if bits:
                        self.buses[name] = bits
            elif token in UNSUPPORTED:
                raise EcoError(f"{self.where()}: '{token}' is not supported in a flat netlist")
            elif token == "assign":
                while True:
                    target = self.expression()
                    self.expect("=")
                    source = self.expression()
                    if len(target) != len(source):
                        raise EcoError(f"{self.where()}: assign of {len(source)} bits to {len(target)}")
                    self.assigns += list(zip(target, source))
                    if self.take() == ";":
                        break
            else:
                self.instance(self.normal(token))

    def names(self):
        names = []
        while True:
            names.append(self.normal(self.take()))
            separator = self.take()
            if separator == ";":
                return names
            if separator != ",":
                raise EcoError(f"{self.where()}: unexpected '{separator}' in a declaration")

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        name = self.normal(self.take())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise EcoError(f"{self.where()}: instance {plain(name)} connects by position")
            pin = self.normal(self.take())
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        self.instances.append((name, cell, pins))

    def skip_parentheses(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take()
                inner = self.concatenation()
                self.expect("}")
                return inner * count
            return self.concatenation()
        if "'" in token:
            return literal_bits(token, self.where())
        if token.isdigit():
            raise EcoError(f"{self.where()}: unsized number {token} in a connection")
        name = self.normal(token)
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                return [f"{name}[{bit}]" for bit in self.span(msb, lsb)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.span(*self.buses[name])]
        return [name]

    def concatenation(self):
        bits = []
        while True:
            bits += self.expression()
            separator = self.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise EcoError(f"{self.where()}: unexpected '{separator}' in a concatenation")


# Design model on bit nets

class Design:
    def __init__(self, netlist, library, macros):
        self.path = netlist.path
        self.net_index = {CONST0: 0, CONST1: 1}
        self.net_names = [CONST0, CONST1]
        parent = [0, 1]

        def net(name):
            found = self.net_index.get(name)
            if found is None:
                found = len(self.net_names)
                self.net_index[name] = found
                self.net_names.append(name)
                parent.append(found)
            return found

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        port_nets = {name: net(name) for _, name in netlist.ports}
        for target, source in netlist.assigns:
            first, second = find(net(target)), find(net(source))
            if first == second:
                continue
            if second < 2 or (first >= 2 and self.net_names[first] not in port_nets):
                first, second = second, first
            parent[second] = first
        instances = [(name, cell, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()})
                     for name, cell, pins in netlist.instances]
        self.root = [find(node) for node in range(len(self.net_names))]
        if self.root[0] == self.root[1]:
            raise EcoError(f"{self.path}: an assign joins 1'b0 and 1'b1")

        # Ports
        self.inputs = [(name, self.root[port_nets[name]]) for direction, name in netlist.ports if direction == "input"]
        self.outputs = [(name, self.root[port_nets[name]]) for direction, name in netlist.ports if direction == "output"]
        self.input_ports = {name.split("[")[0] for name, _ in self.inputs}

        # Cells by kind
        self.logic = []
        self.registers = {}
        self.clock_gates = []
        self.macros = []
        self.physical = 0
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for source in (0, 1):
            self.drivers[self.root[source]].append(("const", source))
        for name, net_id in self.inputs:
            self.drivers[net_id].append(("input", name))
        macro_instances = []
        for name, cell_name, pins in instances:
            label = plain(name)
            pins = {pin: [self.root[node] for node in nodes] for pin, nodes in pins.items()}
            if cell_name in netlist.other_modules:
                raise EcoError(f"{self.path}: {label} is an instance of module {cell_name}; the netlist must be flat")
            cell = library.get(cell_name)
            if cell is None and cell_name not in macros:
                if any(pins.values()):
                    raise EcoError(f"{self.path}: unknown cell {cell_name} ({label}); it is in no Liberty file given")
                self.physical += 1
                continue
            if cell is None:
                macro_instances.append((label, cell_name, cell, pins))
                continue
            if not cell.inputs() and not cell.outputs():
                self.physical += 1
                continue
            for pin, nodes in pins.items():
                if pin not in cell.directions:
                    raise EcoError(f"{self.path}: {label} ({cell_name}) has no pin {pin}")
                if len(nodes) > 1:
                    raise EcoError(f"{self.path}: {label}/{pin} connects {len(nodes)} bits to a one-bit pin")
            connect = {pin: (nodes[0] if nodes else None) for pin, nodes in pins.items()}
            missing = [pin for pin in cell.outputs() if pin not in cell.functions]
            if cell.clock_gating:
                record = {"name": label, "cell": cell, "pins": connect}
                self.clock_gates.append(record)
                for pin in cell.outputs():
                    if connect.get(pin) is not None:
                        self.drivers[connect[pin]].append(("clock", label))
            elif cell.sequential in ("ff", "latch"):
                self.add_register(label, cell, connect)
            elif cell.sequential:
                raise EcoError(f"{self.path}: {label} ({cell_name}) is sequential with a {cell.sequential} only")
            elif missing:
                macro_instances.append((label, cell_name, cell, pins))
            else:
                record = {"name": label, "cell": cell, "pins": connect}
                self.logic.append(record)
                for pin in cell.outputs():
                    if connect.get(pin) is not None:
                        self.drivers[connect[pin]].append(("logic", record, pin))
                for pin in cell.inputs():
                    if connect.get(pin) is not None:
                        self.loads[connect[pin]].append(record)
        self.output_nets = {net_id for _, net_id in self.outputs}
        self.register_loads = {net_id for record in list(self.registers.values()) + self.clock_gates
                               for pin, net_id in record["pins"].items()
                               if record["cell"].directions.get(pin) == "input" and net_id is not None}
        self.add_macros(macro_instances)
        for net_id, sources in self.drivers.items():
            if len(sources) > 1:
                described = ", ".join(self.describe_driver(source) for source in sources[:4])
                raise EcoError(f"{self.path}: net {self.name(net_id)} has {len(sources)} drivers ({described})")

    def add_register(self, label, cell, connect):
        key = re.sub(r"\$_[\w$]*$", "", label)
        if key in self.registers:
            raise EcoError(f"{self.path}: two registers carry the name {key}")
        if "D" not in cell.directions or cell.next_state is None:
            raise EcoError(f"{self.path}: register {label} ({cell.name}) has no D pin or next state")
        output_pins = cell.outputs()
        variables = cell.state_vars
        if len(variables) < 2 or not output_pins:
            raise EcoError(f"{self.path}: register {label} ({cell.name}) has no state variables or outputs")
        # Output polarity against the first state variable
        polarity = {}
        for pin in output_pins:
            text = cell.functions.get(pin, "").replace(" ", "")
            inverted = text.startswith("!")
            core = text.lstrip("!").strip("()")
            if core == variables[0]:
                polarity[pin] = int(inverted)
            elif core == variables[1]:
                polarity[pin] = 1 - int(inverted)
            else:
                raise EcoError(f"cannot read output {pin} of register cell {cell.name}: \"{text}\"")
        # QN carries the inverse of the register's state and Q carries the state itself
        reference = next((pin for pin in output_pins if pin.endswith("N")), output_pins[0])
        state_flip = polarity[reference] ^ (1 if reference.endswith("N") else 0)
        self.registers[key] = {"name": label, "cell": cell, "pins": connect, "state_flip": state_flip,
                               "polarity": polarity}
        for pin in output_pins:
            if connect.get(pin) is not None:
                self.drivers[connect[pin]].append(("register", key, pin))

    def add_macros(self, macro_instances):
        # Macro pin directions come from Liberty where given, otherwise from the nets around them
        direction = {}
        unknown = defaultdict(list)
        for label, cell_name, cell, pins in macro_instances:
            for pin, nodes in pins.items():
                if cell is not None:
                    if pin not in cell.directions:
                        raise EcoError(f"{self.path}: {label} ({cell_name}) has no pin {pin}")
                    direction[(cell_name, pin)] = cell.directions[pin]
                else:
                    unknown[(cell_name, pin)].append((label, nodes))
        for key in [key for key, uses in unknown.items() if not any(nodes for _, nodes in uses)]:
            del unknown[key]
        macro_loads = set()
        while unknown:
            settled = {}
            for (cell_name, pin), uses in unknown.items():
                nodes = [node for _, connected in uses for node in connected]
                if any(self.drivers.get(node) for node in nodes):
                    settled[(cell_name, pin)] = "input"
                elif any(self.loads.get(node) or node in self.output_nets or node in self.register_loads
                         or node in macro_loads for node in nodes):
                    settled[(cell_name, pin)] = "output"
            if not settled:
                pending = ", ".join(f"{cell}/{pin}" for cell, pin in sorted(unknown)[:6])
                raise EcoError(f"{self.path}: cannot tell the direction of macro pins {pending}; give the macro's Liberty")
            for key, value in settled.items():
                direction[key] = value
                for label, nodes in unknown.pop(key):
                    if value == "output":
                        self.add_macro_outputs(label, key[1], nodes)
                    else:
                        macro_loads.update(nodes)
        for label, cell_name, cell, pins in macro_instances:
            if cell is None:
                continue
            for pin, nodes in pins.items():
                if direction[(cell_name, pin)] == "output":
                    self.add_macro_outputs(label, pin, nodes)
        self.macro_directions = direction
        self.macro_count = len(macro_instances)

    def add_macro_outputs(self, label, pin, nodes):
        for position, node in enumerate(nodes):
            key = f"{label}/{pin}" if len(nodes) == 1 else f"{label}/{pin}[{len(nodes) - 1 - position}]"
            self.macros.append((key, node))
            self.drivers[node].append(("macro", key))

    def name(self, net_id):
        return plain(self.net_names[net_id])

    def describe_driver(self, source):
        kind = source[0]
        if kind == "logic":
            return f"{source[1]['name']}/{source[2]}"
        if kind == "register":
            return f"{self.registers[source[1]]['name']}/{source[2]}"
        return f"{kind} {source[1]}"

    def driver(self, net_id):
        sources = self.drivers.get(net_id)
        return sources[0] if sources else None

    def simulate(self, patterns, holds, mask):
        signature = [None] * len(self.net_names)
        signature[self.root[0]] = 0
        signature[self.root[1]] = mask
        self.held = set()
        for name, net_id in self.inputs:
            port = name.split("[")[0]
            if name in holds or port in holds:
                value = holds.get(name, holds.get(port))
                if "[" in name and name not in holds:
                    value = (value >> int(name.split("[")[1].rstrip("]"))) & 1
                signature[net_id] = mask if value & 1 else 0
                self.held.add(net_id)
            else:
                signature[net_id] = patterns("in", name)
        for key, record in self.registers.items():
            state = patterns("reg", key)
            for pin, flip in record["polarity"].items():
                net_id = record["pins"].get(pin)
                if net_id is not None:
                    signature[net_id] = state ^ (mask if flip ^ record["state_flip"] else 0)
        for key, net_id in self.macros:
            signature[net_id] = patterns("pin", key)
        self.signature = signature
        self.mask = mask
        self.evaluate_logic()
        self.next_states()

    @staticmethod
    def compiled(cell, pin):
        key = (cell.name, pin)
        if key not in COMPILED:
            text = cell.next_state if pin is None else cell.functions[pin]
            COMPILED[key] = compile_function(text, cell.name, pin or "next_state")
        return COMPILED[key]

    def evaluate_logic(self):
        signature = self.signature
        mask = self.mask
        waiting = {}
        ready = []
        for record in self.logic:
            count = 0
            for pin in record["cell"].inputs():
                net_id = record["pins"].get(pin)
                source = self.driver(net_id) if net_id is not None else None
                if source and source[0] == "logic":
                    count += 1
            waiting[id(record)] = count
            if count == 0:
                ready.append(record)
        evaluated = 0
        while ready:
            record = ready.pop()
            evaluated += 1
            cell = record["cell"]
            pins = record["pins"]
            for pin in cell.outputs():
                function, names = self.compiled(cell, pin)
                values = [signature[pins[name]] if pins.get(name) is not None else None for name in names]
                result = None if None in values else function(mask, *values)
                output = pins.get(pin)
                if output is None:
                    continue
                signature[output] = result
                for load in self.loads.get(output, ()):
                    waiting[id(load)] -= 1
                    if waiting[id(load)] == 0:
                        ready.append(load)
        if evaluated != len(self.logic):
            raise EcoError(f"{self.path}: combinational loop through {', '.join(self.loop_cells(waiting))}")

    def loop_cells(self, waiting):
        stuck = {id(record): record for record in self.logic if waiting[id(record)] > 0}
        record = next(iter(stuck.values()))
        seen = []
        while id(record) not in {id(item) for item in seen}:
            seen.append(record)
            for pin in record["cell"].inputs():
                source = self.driver(record["pins"].get(pin)) if record["pins"].get(pin) is not None else None
                if source and source[0] == "logic" and id(source[1]) in stuck:
                    record = source[1]
                    break
            else:
                break
        start = next((index for index, item in enumerate(seen) if item is record), 0)
        return [item["name"] for item in seen[start:start + 8]]

    def next_states(self):
        for key, record in self.registers.items():
            cell = record["cell"]
            function, names = self.compiled(cell, None)
            values = [self.signature[record["pins"][name]] if record["pins"].get(name) is not None else None
                      for name in names]
            record["open"] = [name for name, value in zip(names, values) if value is None]
            if record["open"]:
                record["next"] = None
                continue
            # State from the first state variable
            record["next"] = function(self.mask, *values) ^ (self.mask if record["state_flip"] else 0)

    def data_signature(self, key):
        record = self.registers[key]
        if record["cell"].clear_preset:
            raise EcoError(f"{self.path}: register {record['name']} has an asynchronous set or reset, "
                           f"which the next-state comparison does not cover")
        if record["next"] is None:
            raise EcoError(f"{self.path}: register {record['name']} has no value at pin "
                           f"{', '.join(record['open'])} (open or fed by a clock)")
        if record["next"] != self.signature[record["pins"]["D"]]:
            raise EcoError(f"{self.path}: register {record['name']} does not load its D pin under the held "
                           f"inputs; hold the scan enable (--hold scan_en=0)")
        return record["next"]


# Random patterns
# Each free input gets the same patterns in both netlists. A quarter of the words are uniform,
# and the others lean towards 0 or 1, so that wide ANDs and address decodes still toggle.

class Patterns:
    def __init__(self, seed, words):
        self.seed = seed
        self.words = words
        self.bits = 64 * words
        self.mask = (1 << self.bits) - 1
        self.cache = {}
        word = (1 << 64) - 1
        self.uniform = sum(word << (64 * index) for index in range(words) if index % 4 == 0)
        self.low = sum(word << (64 * index) for index in range(words) if index % 4 == 2)
        self.high = sum(word << (64 * index) for index in range(words) if index % 4 == 3)
        self.mixed = [index for index in range(words) if index % 4 == 1]

    def __call__(self, kind, key):
        name = f"{kind}:{key}"
        value = self.cache.get(name)
        if value is None:
            generator = random.Random(f"{self.seed}:{name}")
            first, second, third = (generator.getrandbits(self.bits) for _ in range(3))
            low = first & second & third
            high = first | second | third
            low_mask, high_mask, uniform_mask = self.low, self.high, self.uniform
            word = (1 << 64) - 1
            for index in self.mixed:
                choice = generator.randrange(3)
                target = word << (64 * index)
                if choice == 0:
                    low_mask |= target
                elif choice == 1:
                    high_mask |= target
                else:
                    uniform_mask |= target
            value = (first & uniform_mask) | (low & low_mask) | (high & high_mask)
            self.cache[name] = value
        return value


# Cone extraction

def strip_vt(cell_name):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell_name)


class Cones:
    def __init__(self, base, patched, weak_limit):
        self.base = base
        self.patched = patched
        self.weak_limit = weak_limit
        self.base_nets = defaultdict(list)
        for net_id, value in enumerate(base.signature):
            if value is not None and base.root[net_id] == net_id:
                self.base_nets[value].append(net_id)
        self.tied_memo = {}
        self.resolved = {}
        self.gates = []
        self.taken = set()
        self.boundary = {}
        self.weak = []

    def buffer_depth(self, net_id, memo):
        if net_id in memo:
            return memo[net_id]
        memo[net_id] = 0
        base = self.base
        source = base.driver(net_id)
        depth = 0
        if source and source[0] == "logic":
            record = source[1]
            inputs = [pin for pin in record["cell"].inputs() if record["pins"].get(pin) is not None]
            if len(inputs) == 1:
                before = record["pins"][inputs[0]]
                if base.signature[before] == base.signature[net_id]:
                    depth = self.buffer_depth(before, memo) + 1
                else:
                    inner = base.driver(before)
                    if inner and inner[0] == "logic":
                        first = [inner[1]["pins"].get(pin) for pin in inner[1]["cell"].inputs()]
                        first = [node for node in first if node is not None]
                        if len(first) == 1 and base.signature[first[0]] == base.signature[net_id]:
                            depth = self.buffer_depth(first[0], memo) + 1
        memo[net_id] = depth
        return depth

    # Base nets of one function, the unbuffered original first
    def candidates(self, value):
        matches = self.base_nets.get(value)
        if not matches:
            return None
        memo = {}
        ordered = sorted(matches, key=lambda node: (self.buffer_depth(node, memo), natural_key(self.base.name(node))))
        return [self.base.name(node) for node in ordered]

    def tied(self, net_id):
        patched = self.patched
        if net_id in self.tied_memo:
            return self.tied_memo[net_id]
        self.tied_memo[net_id] = False
        source = patched.driver(net_id)
        result = False
        if source is None:
            result = False
        elif source[0] == "const" or net_id in patched.held:
            result = True
        elif source[0] == "logic":
            record, pin = source[1], source[2]
            function, names = patched.compiled(record["cell"], pin)
            nodes = [record["pins"].get(name) for name in names]
            free = [index for index, node in enumerate(nodes) if node is None or not self.tied(node)]
            if len(free) <= 10:
                width = 1 << len(free)
                every = (1 << width) - 1
                values = []
                for index, node in enumerate(nodes):
                    if index in free:
                        position = free.index(index)
                        values.append(sum(1 << row for row in range(width) if (row >> position) & 1))
                    else:
                        values.append(every if patched.signature[node] else 0)
                output = function(every, *values) & every
                result = output in (0, every)
        self.tied_memo[net_id] = result
        return result

    def resolve(self, start, new_registers, owner):
        patched = self.patched
        mask = patched.mask
        stack = [(start, False)]
        while stack:
            net_id, expanded = stack.pop()
            if expanded:
                record = patched.driver(net_id)[1]
                if id(record) not in self.taken:
                    self.taken.add(id(record))
                    self.gates.append(record)
                self.resolved[net_id] = f"new:{patched.name(net_id)}"
                continue
            if net_id in self.resolved:
                continue
            value = patched.signature[net_id]
            name = patched.name(net_id)
            if value is None:
                raise EcoError(f"net {name} in the cone of {owner} has no value (open or fed by a clock)")
            # A rare function can look constant over the patterns, so an untied constant stops the run
            if value in (0, mask):
                if not self.tied(net_id):
                    raise EcoError(f"net {name} in the cone of {owner} is {int(value == mask)} on every pattern "
                                   f"but is not tied; give more --words or check the logic")
                self.resolved[net_id] = "const1" if value == mask else "const0"
                continue
            matches = self.candidates(value)
            if matches:
                ones = bin(value).count("1")
                if min(ones, patched.mask.bit_length() - ones) < self.weak_limit:
                    self.weak.append((name, matches[0], min(ones, patched.mask.bit_length() - ones)))
                self.resolved[net_id] = "base:" + "|".join(matches)
                self.boundary[net_id] = matches
                continue
            source = patched.driver(net_id)
            if source is None:
                raise EcoError(f"net {name} in the cone of {owner} has no driver")
            if source[0] == "register":
                if source[1] in new_registers:
                    self.resolved[net_id] = f"new:{name}"
                    continue
                raise EcoError(f"net {name} in the cone of {owner} is the output {source[2]} of register "
                               f"{patched.registers[source[1]]['name']}, which the base has, but no base net "
                               f"carries that value")
            if source[0] != "logic":
                raise EcoError(f"net {name} in the cone of {owner} comes from {patched.describe_driver(source)}, "
                               f"and no base net carries it")
            record = source[1]
            stack.append((net_id, True))
            for pin in reversed(record["cell"].inputs()):
                node = record["pins"].get(pin)
                if node is None:
                    raise EcoError(f"{record['name']} in the cone of {owner} has pin {pin} open")
                if node not in self.resolved:
                    stack.append((node, False))
        return self.resolved[start], self.cone(start)

    def cone(self, start):
        gates = set()
        stack = [start]
        while stack:
            node = stack.pop()
            source = self.patched.driver(node)
            if not self.resolved.get(node, "").startswith("new:") or source[0] != "logic":
                continue
            record = source[1]
            if id(record) in gates:
                continue
            gates.add(id(record))
            stack += [record["pins"][pin] for pin in record["cell"].inputs()]
        return gates


def clock_port(design, net_id, owner):
    seen = set()
    while net_id is not None and net_id not in seen:
        seen.add(net_id)
        source = design.driver(net_id)
        if source is None:
            break
        if source[0] == "input":
            return source[1]
        if source[0] == "clock":
            record = next(item for item in design.clock_gates if item["name"] == source[1])
            pins = [pin for pin in record["cell"].clock_pins if record["pins"].get(pin) is not None]
            if len(pins) != 1:
                break
            net_id = record["pins"][pins[0]]
            continue
        if source[0] == "logic":
            record = source[1]
            inputs = [record["pins"][pin] for pin in record["cell"].inputs() if record["pins"].get(pin) is not None]
            if len(inputs) != 1:
                break
            net_id = inputs[0]
            continue
        break
    raise EcoError(f"the clock of {owner} does not trace back to a port through buffers and clock gates")


# Main

def parse_holds(items):
    holds = {}
    for item in items:
        port, _, value = item.partition("=")
        if not port or not value:
            raise EcoError(f"--hold wants PORT=VALUE, not {item}")
        holds[port] = int(value, 0)
    return holds


def run(arguments):
    started = time.monotonic()
    for path in (arguments.out, arguments.report):
        try:
            os.remove(path)
        except FileNotFoundError:
            pass
    holds = parse_holds(arguments.hold)
    library = read_liberty(arguments.liberty)
    macros = set(arguments.macro)
    base = Design(Netlist(arguments.base, arguments.top), library, macros)
    patched = Design(Netlist(arguments.patched, arguments.top), library, macros)
    loaded = time.monotonic()

    for design in (base, patched):
        unknown_holds = set(holds) - {name for name, _ in design.inputs} - design.input_ports
        if unknown_holds:
            raise EcoError(f"{design.path}: no input port {', '.join(sorted(unknown_holds))} to hold")
    patterns = Patterns(arguments.seed, arguments.words)
    base.simulate(patterns, holds, patterns.mask)
    patched.simulate(patterns, holds, patterns.mask)

    # Output ports
    base_outputs = dict(base.outputs)
    patched_outputs = dict(patched.outputs)
    if set(base_outputs) != set(patched_outputs):
        extra = sorted(set(patched_outputs) - set(base_outputs), key=natural_key)
        gone = sorted(set(base_outputs) - set(patched_outputs), key=natural_key)
        raise EcoError(f"output ports differ: only in the patched netlist {extra[:8]}, only in the base {gone[:8]}")
    expected = set(arguments.expect_output_change)
    ignored = set(arguments.ignore_output)
    known = set(base_outputs) | {name.split("[")[0] for name in base_outputs}
    if (expected | ignored) - known:
        raise EcoError(f"no output port {', '.join(sorted((expected | ignored) - known))}")
    compared, skipped, changed_outputs, expected_changes = 0, [], [], []
    for name, net_id in base.outputs:
        port = name.split("[")[0]
        if name in ignored or port in ignored:
            skipped.append(name)
            continue
        before, after = base.signature[net_id], patched.signature[patched_outputs[name]]
        if before is None or after is None:
            raise EcoError(f"output {name} has no value in the {'base' if before is None else 'patched'} netlist")
        compared += 1
        if before != after:
            (expected_changes if name in expected or port in expected else changed_outputs).append(name)
    unchanged = sorted(name for name in expected if not any(
        change == name or change.split("[")[0] == name for change in expected_changes))
    if changed_outputs:
        listed = ", ".join(changed_outputs[:12]) + (" ..." if len(changed_outputs) > 12 else "")
        raise EcoError(f"{len(changed_outputs)} output port bits change function: {listed}")

    # Changed registers
    new_registers = sorted((key for key in patched.registers if key not in base.registers), key=natural_key)
    changed = []
    for key in sorted(patched.registers, key=natural_key):
        after = patched.data_signature(key)
        if key in base.registers and base.data_signature(key) != after:
            changed.append(key)
    removed = sorted((key for key in base.registers if key not in patched.registers), key=natural_key)

    # Cones
    cones = Cones(base, patched, arguments.weak_limit)
    flops, retargets, cone_sizes = [], [], {}
    for key in new_registers:
        record = patched.registers[key]
        domain = clock_port(patched, record["pins"].get("CLK"), record["name"])
        data, cone = cones.resolve(record["pins"]["D"], set(new_registers), key)
        outputs = [f"{pin}=new:{patched.name(record['pins'][pin])}" for pin in record["cell"].outputs()
                   if record["pins"].get(pin) is not None]
        flops.append([key, record["name"], domain, f"D={data}"] + outputs)
        cone_sizes[key] = len(cone)
    for key in changed:
        record = patched.registers[key]
        data, cone = cones.resolve(record["pins"]["D"], set(new_registers), key)
        retargets.append([base.registers[key]["name"], f"D={data}"])
        cone_sizes[key] = len(cone)

    gate_lines = []
    for record in cones.gates:
        cell = record["cell"]
        fields = [record["name"], strip_vt(cell.name)]
        fields += [f"{pin}={cones.resolved[record['pins'][pin]]}" for pin in cell.inputs()]
        fields += [f"{pin}=new:{patched.name(record['pins'][pin])}" for pin in cell.outputs()
                   if record["pins"].get(pin) is not None]
        gate_lines.append(fields)

    # Patch
    with open(arguments.out, "w") as handle:
        handle.write(f"# ECO cones: {len(flops)} new registers, {len(retargets)} retargeted, {len(gate_lines)} gates\n")
        for fields in flops:
            handle.write("\t".join(["flop"] + fields) + "\n")
        for fields in gate_lines:
            handle.write("\t".join(["gate"] + fields) + "\n")
        for fields in retargets:
            handle.write("\t".join(["retarget"] + fields) + "\n")

    # Report
    elapsed = time.monotonic() - started
    gate_types = defaultdict(int)
    for fields in gate_lines:
        gate_types[fields[1]] += 1
    lines = [
        "ECO cone extraction",
        "",
        f"Base netlist:     {arguments.base}",
        f"Patched netlist:  {arguments.patched}",
        f"Held inputs:      {', '.join(arguments.hold) or 'none'}",
        f"Patterns:         {arguments.words} words of 64 bits, seed {arguments.seed}",
        "",
        "Netlists           base     patched",
        f"logic cells   {len(base.logic):>9} {len(patched.logic):>11}",
        f"registers     {len(base.registers):>9} {len(patched.registers):>11}",
        f"clock gates   {len(base.clock_gates):>9} {len(patched.clock_gates):>11}",
        f"macros        {base.macro_count:>9} {patched.macro_count:>11}",
        f"no signal pin {base.physical:>9} {patched.physical:>11}",
        "",
        "Output ports",
        f"{compared} output bits compared, {len(changed_outputs)} differ"
        + (f", {len(expected_changes)} differ as expected ({', '.join(expected_changes)})" if expected_changes else "")
        + (f", {len(skipped)} not compared ({', '.join(sorted(ignored))})" if skipped else "")
        + (f", expected to change but equal: {', '.join(unchanged)}" if unchanged else ""),
        "",
        "Summary",
        f"changed registers   {len(changed)}",
        f"new registers       {len(new_registers)}",
        f"patch gates         {len(gate_lines)}",
        f"boundary nets       {len(cones.boundary)}",
        f"base-only registers {len(removed)}",
        "",
        "Registers (new: patched instance, changed: base instance)",
        "kind     gates  clock    instance",
    ]
    for fields in flops:
        lines.append(f"new     {cone_sizes[fields[0]]:>6}  {fields[2]:<8} {fields[1]}")
    for key, fields in zip(changed, retargets):
        lines.append(f"changed {cone_sizes[key]:>6}  {'-':<8} {fields[0]}")
    if not flops and not retargets:
        lines.append("none")
    lines += ["", "Gates by type"]
    lines += [f"{count:>5}  {name}" for name, count in sorted(gate_types.items())] or ["none"]
    lines += ["", "Boundary nets (patched net: base candidates)"]
    for net_id, matches in sorted(cones.boundary.items(), key=lambda item: natural_key(patched.name(item[0]))):
        lines.append(f"{patched.name(net_id)}: {' '.join(matches)}")
    if not cones.boundary:
        lines.append("none")
    if cones.weak:
        lines += ["", f"Weak matches (fewer than {arguments.weak_limit} patterns tell the net from a constant)"]
        lines += [f"{name}: {match} ({count} patterns)" for name, match, count in cones.weak]
    if removed:
        lines += ["", "Registers only in the base (left as they are)"]
        lines += removed
    lines += ["", f"Run time: {elapsed:.1f} s ({loaded - started:.1f} s reading)"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(changed)} changed and {len(new_registers)} new registers, {len(gate_lines)} gates, "
          f"{len(cones.boundary)} boundary nets, {elapsed:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of changed registers for a metal-only ECO")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--top", default="tdr_top")
    parser.add_argument("--macro", action="append", default=["tdr_tile"])
    parser.add_argument("--expect-output-change", action="append", default=[], metavar="PORT")
    parser.add_argument("--ignore-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--weak-limit", type=int, default=16)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        run(arguments)
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
