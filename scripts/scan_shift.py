#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


# LIBERTY EXPRESSIONS
# Operators bind from high to low as in the Liberty reference: postfix and
# prefix inversion, then XOR, then AND (also written as a space), then OR.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol:
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "|"), ("op", "+")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
            elif not (token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take() if position < len(tokens) else ("end", None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in Liberty function '{text}'")
            return node
        raise CheckError(f"cannot parse Liberty function '{text}'")

    node = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot parse Liberty function '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def to_verilog(node, rename=lambda name: name):
    kind = node[0]
    if kind == "var":
        return rename(node[1])
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1], rename)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_verilog(term, rename) for term in node[1]) + ")"


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(term) for term in node[1]))


# LIBERTY FILES
LIBERTY_TOKEN = re.compile(
    r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)|(.)', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        string, symbol, word, stray = match.groups()
        if stray:
            raise CheckError(f"unexpected character {stray!r} in Liberty")
        if string:
            yield string[1:-1].replace("\\\n", " ").replace("\\\r\n", " ")
        elif symbol:
            yield symbol
        elif word:
            yield word


def parse_liberty_group(tokens):
    tokens = iter(tokens)

    def arguments():
        values = []
        for token in tokens:
            if token == ")":
                return values
            if token != ",":
                values.append(token)
        raise CheckError("Liberty ended inside an argument list")

    # A simple attribute may end at the line without a semicolon.
    def body(node):
        pending = None
        while True:
            token = pending if pending is not None else next(tokens)
            pending = None
            if token == "}":
                return node
            if token == ";":
                continue
            separator = next(tokens)
            if separator == ":":
                node.attributes[token] = next(tokens)
                following = next(tokens)
                if following != ";":
                    pending = following
            elif separator == "(":
                values = arguments()
                following = next(tokens)
                if following == "{":
                    node.groups.append(body(Group(token, values)))
                elif following != ";":
                    pending = following
            else:
                raise CheckError(f"unexpected Liberty token {separator!r} after {token!r}")

    try:
        if next(tokens) != "cell" or next(tokens) != "(":
            raise CheckError("Liberty cell group expected")
        cell = Group("cell", arguments())
        if next(tokens) != "{":
            raise CheckError(f"Liberty cell {cell.arguments} has no body")
        return body(cell)
    except StopIteration:
        raise CheckError("Liberty ended inside a cell group")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = []
        self.outputs = {}
        self.sequential = None
        self.state = []
        self.gate_style = group.attributes.get("clock_gating_integrated_cell")
        self.statetable = group.find("statetable")
        for kind in ("bus", "bundle"):
            if group.find(kind):
                raise CheckError(f"{self.name}: Liberty {kind} pins are not supported")
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            if direction == "internal":
                continue
            if pin.attributes.get("three_state"):
                raise CheckError(f"{self.name}: three-state pin {pin.arguments[0]} is not supported")
            for name in pin.arguments:
                if direction == "input":
                    self.inputs.append(name)
                elif direction == "output":
                    function = pin.attributes.get("function") or pin.attributes.get("state_function")
                    if function is None:
                        raise CheckError(f"{self.name}: output {name} has no function")
                    self.outputs[name] = parse_expression(function)
                else:
                    raise CheckError(f"{self.name}: pin {name} has direction {direction}")
        for kind in ("ff", "latch"):
            for storage in group.find(kind):
                if self.sequential:
                    raise CheckError(f"{self.name}: more than one storage group")
                self.sequential = kind
                self.state = list(storage.arguments)
                self.storage = {key: parse_expression(value) for key, value in storage.attributes.items()
                                if key in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in")}
                self.clear_preset = (storage.attributes.get("clear_preset_var1", "X"),
                                     storage.attributes.get("clear_preset_var2", "X"))
        if self.statetable:
            self.check_clock_gate()
        if len(self.state) == 1:
            self.state.append(None)
        self.through = self.through_pin()
        self.scan = self.scan_path()
        self.latch = self.latch_path()

    # ICG
    # The latch of an integrated clock gate is written from its gating style
    # rather than from its state table, because a table row never matches an
    # unknown enable and the gate would stay shut in the first shift cycles.
    def check_clock_gate(self):
        if self.gate_style not in ("latch_posedge", "latch_posedge_precontrol") or len(self.statetable) != 1:
            raise CheckError(f"{self.name}: state table without a supported clock-gating style")
        table = self.statetable[0]
        inputs = table.arguments[0].split()
        (node,) = table.arguments[1].split()
        self.sequential = "gate"
        self.state = [node, None]
        clock, enable, test = self.gate_pins()
        rows = []
        for row in table.attributes["table"].split(","):
            fields = [part.split() for part in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise CheckError(f"{self.name}: cannot read state table row '{row.strip()}'")
            rows.append(fields)
        for code in range(2 ** (len(inputs) + 1)):
            values = {name: (code >> index) & 1 for index, name in enumerate(inputs)}
            current = (code >> len(inputs)) & 1
            for given, state, result in rows:
                if all(level == "-" or (level == "H") == bool(values[name])
                       for level, name in zip(given, inputs)) and \
                        (state[0] == "-" or (state[0] == "H") == bool(current)):
                    table_next = {"H": 1, "L": 0, "N": current}[result[0]]
                    break
            else:
                raise CheckError(f"{self.name}: state table leaves a row undefined")
            open_latch = not values[clock]
            model_next = (values[enable] | (values[test] if test else 0)) if open_latch else current
            if model_next != table_next:
                raise CheckError(f"{self.name}: state table differs from {self.gate_style}")

    def gate_pins(self):
        clock = "CLK" if "CLK" in self.inputs else None
        enable = "ENA" if "ENA" in self.inputs else ("E" if "E" in self.inputs else None)
        test = "SE" if "SE" in self.inputs else None
        if not clock or not enable or (self.gate_style.endswith("precontrol") and not test):
            raise CheckError(f"{self.name}: cannot find the clock gate pins")
        return clock, enable, test if self.gate_style.endswith("precontrol") else None

    # ROLES IN A CHAIN
    # Buffer or inverter: input pin and inversion
    def through_pin(self):
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        (function,) = self.outputs.values()
        name = self.inputs[0]
        if function == ("var", name):
            return name, 0
        if function == ("not", ("var", name)):
            return name, 1
        return None

    def state_outputs(self, stored):
        values = {self.state[0]: stored}
        if self.state[1]:
            values[self.state[1]] = 1 - stored
        result = {}
        for pin, function in self.outputs.items():
            if variables(function) <= set(values):
                result[pin] = evaluate(function, values)
        return result

    # Scan flop: inversion from SI to each output with SE high
    def scan_path(self):
        if self.sequential != "ff" or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        inversions = {}
        for data in (0, 1):
            for other in (0, 1):
                values = {name: other for name in self.inputs}
                values.update(SI=data, SE=1)
                stored = evaluate(self.storage["next_state"], values)
                for pin, level in self.state_outputs(stored).items():
                    inversions.setdefault(pin, set()).add(level ^ data)
        if not inversions or any(len(levels) != 1 for levels in inversions.values()):
            raise CheckError(f"{self.name}: the output does not follow SI with SE high")
        return {pin: levels.pop() for pin, levels in inversions.items()}

    # Latch: data pin and inversion to each output
    def latch_path(self):
        if self.sequential != "latch":
            return None
        data_pins = variables(self.storage["data_in"])
        if len(data_pins) != 1:
            return None
        (data,) = data_pins
        inversions = {}
        for level in (0, 1):
            stored = evaluate(self.storage["data_in"], {data: level})
            for pin, value in self.state_outputs(stored).items():
                inversions.setdefault(pin, set()).add(value ^ level)
        return data, {pin: levels.pop() for pin, levels in inversions.items() if len(levels) == 1}

    # VERILOG MODEL
    def verilog(self):
        pins = list(self.outputs) + self.inputs
        used = set(pins)
        state = [name for name in self.state if name]
        rename = {name: (f"{name}_state" if name in used else name) for name in state}
        local = lambda name: rename.get(name, name)
        lines = [f"module {self.name} ({', '.join(pins)});"]
        lines += [f"  output {pin};" for pin in self.outputs]
        lines += [f"  input {pin};" for pin in self.inputs]

        if self.sequential == "gate":
            clock, enable, test = self.gate_pins()
            latch = local(self.state[0])
            data = f"{enable} | {test}" if test else enable
            lines += [f"  reg {latch};",
                      f"  always_latch if (!{clock}) {latch} = {data};"]
        elif self.sequential in ("ff", "latch"):
            first = local(self.state[0])
            clear = self.storage.get("clear")
            preset = self.storage.get("preset")
            lines.append(f"  reg {first};")
            if clear:
                lines.append(f"  wire clear_level = {to_verilog(clear)};")
            if preset:
                lines.append(f"  wire preset_level = {to_verilog(preset)};")
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
            if clear and preset and not set(self.clear_preset) <= set(both):
                raise CheckError(f"{self.name}: clear_preset_var {self.clear_preset} is not supported")
            assignment = "<=" if self.sequential == "ff" else "="
            steps = []
            if clear and preset:
                steps.append(f"if (clear_level && preset_level) {first} {assignment} {both[self.clear_preset[0]]};")
            if clear:
                steps.append(f"if (clear_level) {first} {assignment} 1'b0;")
            if preset:
                steps.append(f"if (preset_level) {first} {assignment} 1'b1;")
            if self.sequential == "ff":
                lines.append(f"  wire clock_edge = {to_verilog(self.storage['clocked_on'])};")
                events = ["posedge clock_edge"] + [f"posedge {name}" for name, node in
                                                   (("clear_level", clear), ("preset_level", preset)) if node]
                steps.append(f"{first} <= {to_verilog(self.storage['next_state'])};")
                lines.append(f"  always @({' or '.join(events)})")
            else:
                lines.append(f"  wire enable_level = {to_verilog(self.storage['enable'])};")
                steps.append(f"if (enable_level) {first} = {to_verilog(self.storage['data_in'])};")
                lines.append("  always_latch")
            lines.append("    " + "\n    else ".join(steps))
            if self.state[1]:
                second = local(self.state[1])
                if clear and preset:
                    lines.append(f"  wire {second} = (clear_level && preset_level) ? "
                                 f"{both[self.clear_preset[1]]} : ~{first};")
                else:
                    lines.append(f"  wire {second} = ~{first};")
        elif self.statetable:
            raise CheckError(f"{self.name}: state table is not supported")

        for pin, function in self.outputs.items():
            lines.append(f"  assign {pin} = {to_verilog(function, local)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def load_cells(masters, platform):
    library_folder = Path(platform) / "lib" / "NLDM"
    files = sorted(glob.glob(str(library_folder / "*_TT_nldm_*.lib*")))
    if not files:
        raise CheckError(f"no typical-corner Liberty under {library_folder}")
    cells = {}
    wanted = set(masters)
    for path in files:
        if not wanted:
            break
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = Cell(parse_liberty_group(liberty_tokens(text[start:end])))
            wanted.discard(name)
    return cells


# NETLIST
NETLIST_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{},;:.=#])|(.)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.widths = {}
        self.ports = []
        self.instances = []
        self.assigns = []
        self.modules = 0
        self.parse()

    def location(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def tokens(self):
        for match in NETLIST_TOKEN.finditer(self.text):
            space, escaped, number, name, symbol, stray = match.groups()
            if space:
                continue
            if stray:
                raise CheckError(f"{self.location(match.start())}: unexpected character {stray!r}")
            if escaped:
                yield "name", escaped[1:], match.start()
            elif number:
                yield "number", number, match.start()
            elif name:
                yield ("keyword" if name in KEYWORDS else "name"), name, match.start()
            else:
                yield "symbol", symbol, match.start()

    def parse(self):
        stream = self.tokens()
        token = [None]

        def advance():
            token[0] = next(stream, ("end", None, len(self.text)))
            return token[0]

        def fail(what):
            kind, value, position = token[0]
            raise CheckError(f"{self.location(position)}: {what}, found {value!r}")

        def expect(value):
            if token[0][1] != value:
                fail(f"expected {value!r}")
            advance()

        def name():
            if token[0][0] != "name":
                fail("expected a name")
            value = token[0][1]
            advance()
            return value

        def number():
            if token[0][0] != "number" or not token[0][1].isdigit():
                fail("expected an index")
            value = int(token[0][1])
            advance()
            return value

        def constant_bits(text):
            size, _, digits = text.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if re.search("[xXzZ?]", digits):
                fail("unknown bits in a constant")
            value = int(digits, base)
            return [("const", (value >> index) & 1) for index in reversed(range(int(size)))]

        def expression():
            kind, value, _ = token[0]
            if value == "{":
                advance()
                bits = expression()
                while token[0][1] == ",":
                    advance()
                    bits += expression()
                expect("}")
                return bits
            if kind == "number":
                if "'" not in value:
                    fail("unsized constant in a connection")
                advance()
                return constant_bits(value)
            base = name()
            if token[0][1] == "[":
                advance()
                high = number()
                low = high
                if token[0][1] == ":":
                    advance()
                    low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [(base, index) for index in range(high, low + step, step)]
            if base in self.widths:
                high, low = self.widths[base]
                step = -1 if high >= low else 1
                return [(base, index) for index in range(high, low + step, step)]
            return [(base, None)]

        def declaration(kind):
            advance()
            width = None
            if token[0][1] == "[":
                advance()
                high = number()
                expect(":")
                low = number()
                expect("]")
                width = (high, low)
            while True:
                declared = name()
                if width:
                    self.widths[declared] = width
                if kind in ("input", "output", "inout"):
                    self.ports.append((declared, kind, width))
                if token[0][1] != ",":
                    break
                advance()
            expect(";")

        def instance():
            master = name()
            if token[0][1] == "#":
                fail("parameters on a cell instance")
            instance_name = name()
            expect("(")
            pins = {}
            while token[0][1] != ")":
                expect(".")
                pin = name()
                expect("(")
                pins[pin] = [] if token[0][1] == ")" else expression()
                expect(")")
                if token[0][1] == ",":
                    advance()
                elif token[0][1] != ")":
                    fail("expected ',' or ')' in a pin list")
            advance()
            expect(";")
            self.instances.append((master, instance_name, pins))

        advance()
        while token[0][0] != "end":
            if token[0][1] != "module":
                fail("expected a module")
            self.modules += 1
            if self.modules > 1:
                fail("a flat netlist of one module is expected")
            advance()
            self.top = name()
            expect("(")
            while token[0][1] != ")":
                name()
                if token[0][1] == ",":
                    advance()
            advance()
            expect(";")
            while token[0][1] != "endmodule":
                kind, value, _ = token[0]
                if kind == "end":
                    fail("netlist ends inside a module")
                if value in ("input", "output", "inout", "wire"):
                    declaration(value)
                elif value == "assign":
                    advance()
                    target = expression()
                    expect("=")
                    source = expression()
                    expect(";")
                    if len(target) != len(source):
                        fail("assignment of different widths")
                    self.assigns += list(zip(target, source))
                elif kind == "name":
                    instance()
                else:
                    fail("unexpected statement")
            advance()
        if not self.modules:
            raise CheckError(f"{self.path}: no module found")


# CHAIN TRACE
class Trace:
    def __init__(self, netlist, cells, macros, physical):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driven = {}
        self.drivers = {}
        self.roots = {}
        self.scan_flops = set()
        self.plain_flops = []
        self.latches = 0
        unknown = sorted({master for master, _, _ in netlist.instances
                          if master not in cells and master not in macros and master not in physical})
        if unknown:
            raise CheckError(f"no Liberty cell or macro model for {', '.join(unknown[:8])}")
        for index, (master, name, pins) in enumerate(netlist.instances):
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"{name}: {master} has no pin {pin}")
                if len(bits) > 1:
                    raise CheckError(f"{name}: pin {pin} of {master} has {len(bits)} bits")
                if not bits:
                    continue
                if pin in cell.inputs:
                    self.loads.setdefault(bits[0], []).append((index, pin))
                else:
                    self.driven[(index, pin)] = bits[0]
                    self.drivers[bits[0]] = index
            if cell.scan:
                self.scan_flops.add(index)
            elif cell.sequential == "ff":
                self.plain_flops.append(name)
            elif cell.latch:
                self.latches += 1
        for target, source in netlist.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers[target] = ("assign", source)
        self.inputs = {port for port, direction, _ in netlist.ports if direction == "input"}
        self.scan_outputs = {("scan_out", bit) for bit in range(self.netlist_width("scan_out"))}

    def netlist_width(self, port):
        high, low = self.netlist.widths[port]
        return abs(high - low) + 1

    # Next SI pins or scan outputs past buffers, inverters and latches
    def next_stage(self, starts):
        endpoints = []
        queue = list(starts)
        seen = set()
        while queue:
            bit, inversion, latches = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.scan_outputs:
                endpoints.append(("port", bit, inversion, latches))
            for load, pin in self.loads.get(bit, []):
                if load == "assign":
                    queue.append((pin, inversion, latches))
                    continue
                master, name, _ = self.netlist.instances[load]
                cell = self.cells[master]
                through = cell.through
                latch = cell.latch
                if through and through[0] == pin:
                    (output,) = cell.outputs
                    if (load, output) in self.driven:
                        queue.append((self.driven[(load, output)], inversion ^ through[1], latches))
                elif latch and latch[0] == pin:
                    for output, flip in latch[1].items():
                        if (load, output) in self.driven:
                            queue.append((self.driven[(load, output)], inversion ^ flip, latches + [name]))
                elif pin == "SI" and load in self.scan_flops:
                    endpoints.append(("flop", load, inversion, latches))
        return endpoints

    def chain(self, index, owner):
        port = ("scan_in", index)
        flops = []
        latches = []
        latches_before = []
        inversion = 0
        starts = [(port, 0, [])]
        while True:
            found = self.next_stage(starts)
            where = f"after {self.netlist.instances[flops[-1]][1]}" if flops else "at scan_in"
            if not found:
                raise CheckError(f"broken {where} (stage {len(flops)}): no SI pin or scan_out reached")
            if len(found) > 1:
                names = [self.describe(entry) for entry in found[:4]]
                raise CheckError(f"forks {where} (stage {len(flops)}) into {', '.join(names)}")
            kind, target, flip, passed = found[0]
            inversion ^= flip
            latches += passed
            if kind == "port":
                if target != ("scan_out", index):
                    raise CheckError(f"ends on {target[0]}[{target[1]}] after {len(flops)} flops")
                return flops, latches, inversion, self.domains(flops, latches_before)
            if target in owner:
                raise CheckError(f"reaches {self.netlist.instances[target][1]} a second time "
                                 f"(first seen in chain {owner[target]})")
            owner[target] = index
            flops.append(target)
            latches_before.append(passed)
            master, name, _ = self.netlist.instances[target]
            starts = [(self.driven[(target, output)], flip, [])
                      for output, flip in self.cells[master].scan.items() if (target, output) in self.driven]
            if not starts:
                raise CheckError(f"broken at {name}: its scan output is not connected")

    # Clock port behind buffers, inverters and clock gates
    def clock_root(self, bit):
        path = []
        while bit not in self.roots:
            path.append(bit)
            driver = self.drivers.get(bit)
            if bit[0] in self.inputs:
                self.roots[bit] = bit[0]
            elif driver is None or len(path) > 64:
                self.roots[bit] = None
            elif isinstance(driver, tuple):
                bit = driver[1]
            else:
                master, _, pins = self.netlist.instances[driver]
                cell = self.cells[master]
                source = cell.through[0] if cell.through else ("CLK" if cell.sequential == "gate" else None)
                if source is None or not pins.get(source):
                    self.roots[bit] = None
                else:
                    bit = pins[source][0]
        for step in path:
            self.roots[step] = self.roots[bit]
        return self.roots[bit]

    # A change of clock along a chain needs a lockup latch in between.
    def domains(self, flops, latches_before):
        clocks = []
        for position, flop in enumerate(flops):
            _, name, pins = self.netlist.instances[flop]
            clock = self.clock_root(pins["CLK"][0]) if pins.get("CLK") else None
            if clock is None:
                raise CheckError(f"no clock port found for {name}")
            if clocks and clock != clocks[-1] and not latches_before[position]:
                raise CheckError(f"passes from {clocks[-1]} to {clock} at {name} with no lockup latch")
            clocks.append(clock)
        return clocks

    def describe(self, entry):
        kind, target, _, _ = entry
        if kind == "port":
            return f"{target[0]}[{target[1]}]"
        return self.netlist.instances[target][1] + "/SI"


# SIMULATION
def write_testbench(path, netlist, chains, cycles, clocks, resets, scan_enable):
    ports = {port: (direction, width) for port, direction, width in netlist.ports}
    for name in clocks + resets + [scan_enable]:
        if name not in ports:
            raise CheckError(f"the netlist has no port {name}")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, width) in ports.items():
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            start = "1'b1" if port == scan_enable else "0"
            lines.append(f"  reg {vector}{port} = {start};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines += [f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer observed;",
              "",
              f"  {netlist.top} dut (",
              ",\n".join(connections),
              "  );",
              "",
              "  // Both clocks come from the same tester edge at 100 MHz.",
              "  always #5 begin",
              *[f"    {clock} = ~{clock};" for clock in clocks],
              "  end",
              "",
              "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    observed = $fopen("observed.txt", "w");',
              "    repeat (4) @(posedge " + clocks[0] + ");",
              "    #2;",
              *[f"    {reset} = 1'b1;" for reset in resets],
              "    repeat (4) @(posedge " + clocks[0] + ");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #2 scan_in[{chains - 1}:0] = pattern[cycle];",
              f"      #6 $fdisplay(observed, \"%b\", scan_out[{chains - 1}:0]);",
              f"      @(posedge {clocks[0]});",
              "    end",
              "    $fclose(observed);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


# Alternating bits, then a pseudo-random run seeded by chain
def make_patterns(chains, length):
    alternating = 64
    columns = []
    for chain in range(chains):
        generator = random.Random(0x5CA9 + chain)
        bits = [(cycle + chain) % 2 for cycle in range(alternating)]
        bits += [generator.getrandbits(1) for _ in range(length - alternating)]
        columns.append(bits)
    return columns


def compare(sent, seen, valid, lag, inversion, cycles):
    checked = cycles - lag
    if checked <= 0:
        return 0, 0
    mask = (1 << checked) - 1
    expected = sent ^ (mask if inversion else 0)
    unknown = (~valid >> lag) & mask
    wrong = ((seen >> lag) ^ expected) & (valid >> lag) & mask
    return checked, bin(wrong | unknown).count("1")


def best_lag(sent, seen, valid, cycles, minimum):
    best = None
    for lag in range(cycles - minimum + 1):
        for inversion in (0, 1):
            checked, errors = compare(sent, seen, valid, lag, inversion, cycles)
            if best is None or errors * best[3] < best[2] * checked:
                best = (lag, inversion, errors, checked)
    return best


def run(command, log, timeout, cwd):
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The compiler runs below make, so the whole group is stopped.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} ran past its time-out of {timeout} s (log {log})")
    text = Path(log).read_text()
    if process.returncode != 0:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"{Path(command[0]).name} exited with {process.returncode} (log {log}):\n{tail}")
    return text, time.time() - started


def simulate(simulator, sources, work, threads, timeout):
    if simulator == "icarus":
        log, build_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources,
                              work / "iverilog.log", timeout, work)
        warnings = [line for line in log.splitlines() if "warning" in line.lower()]
        if warnings:
            raise CheckError(f"iverilog warned {len(warnings)} times, first: {warnings[0]}")
        _, run_time = run(["vvp", "-n", "scan_shift.vvp"], work / "vvp.log", timeout, work)
        return build_time, run_time

    # Every warning but one fails the check, so a pin or width mismatch in the
    # netlist is caught. The tree builder's dummy loads (clkload*) leave their
    # output open by design, which Verilator reports as a missing pin Y.
    shutil.rmtree(work / "verilator", ignore_errors=True)
    log, build_time = run(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
                           "-Wno-fatal", "--Mdir", "verilator", "-o", "scan_shift_sim", "--output-split", "20000",
                           "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
                          + sources, work / "verilator.log", timeout, work)
    lines = log.splitlines()
    for index, line in enumerate(lines):
        if not line.startswith("%Warning"):
            continue
        source = lines[index + 1] if index + 1 < len(lines) else ""
        dummy_load = (line.startswith("%Warning-PINMISSING") and "missing pin: 'Y'" in line
                      and re.search(r"\bclkload\d+ \(", source))
        if not dummy_load:
            raise CheckError(f"verilator warned: {line} {source.strip()}")
    _, run_time = run([str(work / "verilator" / "scan_shift_sim")], work / "simulation.log", timeout, work)
    return build_time, run_time


def plural(count, one, many):
    return f"{count} {one if count == 1 else many}"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation on a netlist.")
    parser.add_argument("netlist", help="flat gate-level Verilog written by OpenROAD")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob(str(ROOT / "models" / "*.sv"))))
    parser.add_argument("--clocks", default="core_clk,ring_clk")
    parser.add_argument("--resets", default="core_rst_n,ring_rst_n")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    passed = True
    try:
        passed = check(arguments, started)
    except CheckError as error:
        print(f"error: {error}")
        passed = False
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


def check(arguments, started):
    if not Path(arguments.netlist).is_file():
        raise CheckError(f"no netlist {arguments.netlist}")
    for tool in {"verilator": ["verilator"], "icarus": ["iverilog", "vvp"]}[arguments.simulator]:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    if not arguments.models:
        raise CheckError("no macro models given")

    netlist = Netlist(arguments.netlist)
    ports = {port: width for port, _, width in netlist.ports}
    for port in ("scan_in", "scan_out"):
        width = ports.get(port, None)
        if not width or sorted(width) != [0, arguments.chains - 1]:
            raise CheckError(f"{port} is not a port of {arguments.chains} bits")
    macros = {}
    for path in arguments.models:
        for module in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M):
            macros[module] = path
    masters = {master for master, _, _ in netlist.instances}
    cells = load_cells(masters - set(macros), arguments.platform)

    # Taps and fillers have no Liberty view. Only masters that no instance
    # connects may pass as physical cells.
    connected = {master for master, _, pins in netlist.instances if any(pins.values())}
    physical = masters - set(cells) - set(macros) - connected
    trace = Trace(netlist, cells, macros, physical)
    print(f"netlist: {len(netlist.instances)} instances of {len(masters)} masters, "
          f"{len(trace.scan_flops)} scan flops, {plural(trace.latches, 'latch', 'latches')}, "
          f"{len(trace.plain_flops)} flops without scan ({', '.join(trace.plain_flops[:6])})")
    if physical:
        print(f"physical cells without a function: {', '.join(sorted(physical))}")

    # TRACE
    owner = {}
    traced = {}
    failures = {}
    for chain in range(arguments.chains):
        try:
            flops, latches, inversion, clocks = trace.chain(chain, owner)
            if not flops:
                raise CheckError("holds no flop")
            last = netlist.instances[flops[-1]][1]
            if "stage1" in last:
                raise CheckError(f"ends on the synchronizer stage {last}")
            traced[chain] = (flops, latches, inversion, clocks)
        except CheckError as error:
            failures[chain] = str(error)
    lengths = [len(flops) for flops, _, _, _ in traced.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        for chain, (flops, _, _, _) in traced.items():
            if len(flops) in (min(lengths), max(lengths)):
                failures.setdefault(chain, f"chain lengths range from {min(lengths)} to {max(lengths)} flops")
    stray = len(trace.scan_flops - set(owner))

    # SHIFT
    results = {}
    if traced:
        longest = max(lengths)
        cycles = 2 * longest + 128
        work = Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        (work / "cells.v").write_text("".join(cells[name].verilog() for name in sorted(cells))
                                      + "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical)))
        clocks = arguments.clocks.split(",")
        resets = arguments.resets.split(",")
        write_testbench(work / "scan_shift_tb.v", netlist, arguments.chains, cycles, clocks, resets,
                        arguments.scan_enable)
        columns = make_patterns(arguments.chains, cycles)
        (work / "pattern.txt").write_text(
            "".join("".join(str(columns[chain][cycle]) for chain in reversed(range(arguments.chains))) + "\n"
                    for cycle in range(cycles)))
        (work / "observed.txt").unlink(missing_ok=True)
        sources = ["scan_shift_tb.v", "cells.v"] + [str(Path(path).resolve()) for path in arguments.models]
        sources.append(str(Path(arguments.netlist).resolve()))
        compile_time, run_time = simulate(arguments.simulator, sources, work, arguments.threads, arguments.timeout)
        print(f"simulation: {arguments.simulator}, {cycles} shift cycles, build {compile_time:.0f} s, "
              f"run {run_time:.0f} s")
        rows = (work / "observed.txt").read_text().split()
        if len(rows) != cycles or any(len(row) != arguments.chains for row in rows):
            raise CheckError(f"observed.txt has {len(rows)} rows, {cycles} expected")
        for chain in traced:
            column = arguments.chains - 1 - chain
            sent = sum(bit << cycle for cycle, bit in enumerate(columns[chain]))
            seen = sum((row[column] == "1") << cycle for cycle, row in enumerate(rows))
            valid = sum((row[column] in "01") << cycle for cycle, row in enumerate(rows))
            results[chain] = (sent, seen, valid, cycles)

    # RESULTS
    for chain in range(arguments.chains):
        label = f"chain {chain:2d}:"
        if chain not in traced:
            print(f"{label} FAIL, {failures[chain]}")
            continue
        flops, latches, inversion, clocks = traced[chain]
        runs = []
        for clock in clocks:
            if runs and runs[-1][0] == clock:
                runs[-1][1] += 1
            else:
                runs.append([clock, 1])
        summary = (f"{plural(len(flops), 'flop', 'flops')} ({', then '.join(f'{count} on {clock}' for clock, count in runs)}), "
                   f"{plural(len(latches), 'lockup latch', 'lockup latches')}, "
                   f"{'inverting' if inversion else 'non-inverting'}")
        if chain not in results:
            print(f"{label} FAIL, {summary}, not simulated")
            failures.setdefault(chain, "not simulated")
            continue
        sent, seen, valid, cycles = results[chain]
        checked, errors = compare(sent, seen, valid, len(flops), inversion, cycles)
        if errors:
            lag, flipped, best_errors, best_checked = best_lag(sent, seen, valid, cycles, 128)
            failures.setdefault(chain, "shift")
            print(f"{label} FAIL, {summary}, {errors} of {checked} bits wrong after {len(flops)} cycles "
                  f"(closest: lag {lag}, {'inverted' if flipped else 'true'}, "
                  f"{best_errors} of {best_checked} wrong)")
        elif chain in failures:
            print(f"{label} FAIL, {summary}, {failures[chain]}")
        else:
            print(f"{label} pass, {summary}, {checked} bits back after {len(flops)} cycles")
    if lengths:
        print(f"traced chains: {len(lengths)} of {arguments.chains}, {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} in all")
    if stray:
        print(f"error: {stray} scan flops are on no chain")
    print(f"run time: {time.time() - started:.0f} s")
    return not failures and not stray and len(traced) == arguments.chains


if __name__ == "__main__":
    sys.exit(main())
