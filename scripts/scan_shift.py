# ============================================================================
# scan_shift.py : scan chain trace, shift bench and result check
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("kind", "name", "pins")

    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def net_key(token):
    # Escaped names that are not plain identifiers keep their backslash, so
    # that \a[3] stays apart from bit 3 of a bus a.
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE.match(body) else token
    return token


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        return ["1'b%d" % ((value >> index) & 1) for index in range(31, -1, -1)]
    size, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * 4
            else:
                bits += list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += [digit] * 3 if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = bits[-width:]
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * (width - len(bits)) + bits
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError("%s: expected '%s' near: %s" % (self.source, expected, context))
        self.position += 1
        return token

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return
            elif token == "":
                raise NetlistError("%s: unbalanced %s" % (self.source, opening))

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            parts = []
            if self.peek() != "}":
                parts += self.expression()
                while self.peek() == ",":
                    self.take()
                    parts += self.expression()
            self.take("}")
            return parts
        if token == ")":
            return []
        self.take()
        if token[0].isdigit() or token[0] == "'":
            return [("const", constant_bits(token))]
        key = net_key(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [(key, msb, lsb)]
        return [(key, None, None)]

    def modules(self):
        found = {}
        while self.peek():
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(identifier(self.take()))
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(identifier(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token == "":
                raise NetlistError("%s: %s has no endmodule" % (self.source, module.name))
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                lhs = self.expression()
                self.take("=")
                rhs = self.expression()
                self.take(";")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module, token)
        resolve(module)
        return module

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = net_key(self.take())
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == "=":
                raise NetlistError("%s: net declaration assignment on %s" % (self.source, name))
            if self.take() == ";":
                break

    def instance(self, module, kind):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise NetlistError("%s: %s %s connects by position" % (self.source, kind, name))
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(kind, name, pins))


def expand(module, references):
    bits = []
    for reference in references:
        if reference[0] == "const":
            bits += reference[1]
            continue
        key, msb, lsb = reference
        if msb is None:
            bits += module.port_bits(key) if key in module.ranges else [key]
        else:
            step = -1 if msb >= lsb else 1
            bits += ["%s[%d]" % (key, index) for index in range(msb, lsb + step, step)]
    return bits


def resolve(module):
    for instance in module.instances:
        instance.pins = {pin: expand(module, refs) for pin, refs in instance.pins.items()}
    module.assigns = [(expand(module, lhs), expand(module, rhs)) for lhs, rhs in module.assigns]


def read_netlists(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            found = Parser(handle.read(), path).modules()
        for name, module in found.items():
            # A level read as a black box may come with an empty module
            if name in modules and modules[name].instances and module.instances:
                raise NetlistError("module %s defined twice" % name)
            if name not in modules or module.instances:
                modules[name] = module
    return modules


def top_module(modules):
    used = {instance.kind for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module among: %s" % " ".join(sorted(tops)))
    return tops[0]


# ============================================================================
# Liberty reader
# ============================================================================

LIBERTY = re.compile(
    r'^\s*(cell|pin|pg_pin|bus|ff|latch|statetable|direction|function|next_state|clocked_on'
    r'|clear|preset|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin'
    r'|clock_gate_clock_pin|clock_gate_out_pin)\s*[(:]\s*(?:"([^"]*)"|([^;){]*))', re.M)
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.gate = None
        self.gate_pins = {}
        self.other_state = False


def liberty_files(directory, kinds):
    files = []
    wanted_vts = set()
    for kind in kinds:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", kind)
        if match:
            wanted_vts.add(VT_NAMES[match.group(1)])
        else:
            files += glob.glob(os.path.join(directory, kind + ".lib"))
    for vt in sorted(wanted_vts):
        for path in sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_%s_TT_*.lib*" % vt))):
            if "FAKE" not in path and "DFFHQN" not in path:
                files.append(path)
    return files


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        group = None
        for match in LIBERTY.finditer(text):
            key = match.group(1)
            value = (match.group(2) if match.group(2) is not None else match.group(3)).strip()
            if key == "cell":
                cell = Cell(value)
                cells[value] = cell
                pin = None
                group = None
            elif cell is None:
                continue
            elif key in ("pin", "bus"):
                pin = value
                group = None
            elif key == "pg_pin":
                pin = None
            elif key in ("ff", "latch", "statetable"):
                pin = None
                group = key
                if key == "ff":
                    cell.flop = {"state": [name.strip() for name in value.split(",")]}
                elif key == "latch":
                    cell.other_state = True
            elif key == "direction" and pin is not None:
                cell.directions[pin] = value
            elif key == "function" and pin is not None:
                cell.functions[pin] = value
            elif key in ("next_state", "clocked_on") and group == "ff":
                cell.flop[key] = value
            elif key in ("clear", "preset") and group == "ff":
                cell.flop[key] = value
            elif key == "clock_gating_integrated_cell":
                cell.gate = value
            elif key.startswith("clock_gate_") and pin is not None and value == "true":
                cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
    return cells


# Only NOT, AND, OR and brackets are taken, so that the precedence is the
# same in Liberty, Verilog and Python.
def checked_function(function):
    if not re.fullmatch(r"[A-Za-z0-9_!*+()\s]*", function) or \
       re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", function):
        raise NetlistError("Liberty function '%s' not understood" % function)
    return function


def verilog_function(function):
    return checked_function(function).replace("!", "~").replace("*", "&").replace("+", "|")


def python_function(function):
    text = checked_function(function).replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return compile(text.strip(), "<liberty>", "eval")


def follower_inversion(cell):
    # Buffer 0, inverter 1, other None
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    if cell.flop or cell.gate or cell.other_state:
        return None
    code = python_function(cell.functions[outputs[0]])
    low = bool(eval(code, {}, {inputs[0]: False}))
    high = bool(eval(code, {}, {inputs[0]: True}))
    if not low and high:
        return 0
    if low and not high:
        return 1
    return None


def constant_value(cell):
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    if len(outputs) == 1 and not inputs and cell.functions.get(outputs[0]) in ("0", "1"):
        return cell.functions[outputs[0]]
    return None


def is_scan_flop(cell):
    return cell is not None and cell.flop is not None and "SI" in cell.directions and "SE" in cell.directions


# ============================================================================
# Cell models
# ============================================================================

def three_valued(code, names, values):
    # Value over 0, 1 and x inputs
    unknown = [index for index, value in enumerate(values) if value == "x"]
    results = set()
    for fill in range(1 << len(unknown)):
        known = list(values)
        for bit, index in enumerate(unknown):
            known[index] = str((fill >> bit) & 1)
        results.add(bool(eval(code, {}, {name: value == "1" for name, value in zip(names, known)})))
    return ("1" if results.pop() else "0") if len(results) == 1 else "x"


def flop_primitive(cell):
    flop = cell.flop
    if "clear" in flop or "preset" in flop:
        raise NetlistError("%s: flop with clear or preset has no model" % cell.name)
    clock = flop["clocked_on"].strip()
    rising, partial, falling = "(01)", ("(0x)", "(x1)"), ("(10)", "(1x)", "(x0)")
    if clock.startswith("!"):
        clock = clock[1:].strip()
        rising, partial, falling = "(10)", ("(1x)", "(x0)"), ("(01)", "(0x)", "(x1)")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", flop["next_state"])))
    if set(names) & set(flop["state"]) or clock in names:
        raise NetlistError("%s: next state %s has no model" % (cell.name, flop["next_state"]))
    code = python_function(flop["next_state"])
    rows = []
    for combination in range(3 ** len(names)):
        values = []
        for _ in names:
            values.append("01x"[combination % 3])
            combination //= 3
        value = three_valued(code, names, values)
        if value == "x":
            continue
        data = " ".join(values)
        rows.append("    %s %s : ? : %s;" % (rising, data, value))
        for edge in partial:
            rows.append("    %s %s : %s : %s;" % (edge, data, value, value))
    for edge in falling:
        rows.append("    %s %s : ? : -;" % (edge, " ".join("?" for _ in names)))
    for index in range(len(names)):
        marks = ["?"] * len(names)
        marks[index] = "*"
        rows.append("    ? %s : ? : -;" % " ".join(marks))
    name = cell.name + "_state"
    lines = [
        "primitive %s (state, %s, %s);" % (name, clock, ", ".join(names)),
        "  output state;",
        "  reg    state;",
        "  input  %s, %s;" % (clock, ", ".join(names)),
        "  table",
    ] + rows + ["  endtable", "endprimitive", ""]
    return name, clock, names, "\n".join(lines)


def direct_primitive(cell):
    # A flop whose only output is its state is written as its primitive,
    # which saves a level of hierarchy on every flop of the chain.
    if cell is None or not cell.flop:
        return None
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(outputs) != 1 or cell.functions.get(outputs[0], "").strip() != cell.flop["state"][0]:
        return None
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", cell.flop["next_state"])))
    return cell.name + "_state", [outputs[0], clock_pin(cell)] + names


def cell_model(cell, clock_to_q):
    inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell.directions.items() if direction == "output")
    header = ["module %s (%s);" % (cell.name, ", ".join(outputs + inputs))]
    if inputs:
        header.append("  input  %s;" % ", ".join(inputs))
    if outputs:
        header.append("  output %s;" % ", ".join(outputs))
    lines = []

    if cell.gate:
        if cell.gate != "latch_posedge_precontrol":
            raise NetlistError("%s: clock gate style %s has no model" % (cell.name, cell.gate))
        pins = cell.gate_pins
        for role in ("clock", "enable", "test", "out"):
            if role not in pins:
                raise NetlistError("%s: clock gate without %s pin" % (cell.name, role))
        header += [
            "  reg open;",
            "  always @(%s or %s or %s)" % (pins["clock"], pins["enable"], pins["test"]),
            "    if (!%s) open = %s | %s;" % (pins["clock"], pins["enable"], pins["test"]),
            "  assign %s = %s & open;" % (pins["out"], pins["clock"]),
        ]
    elif cell.flop:
        primitive, clock, names, table = flop_primitive(cell)
        lines.append(table)
        state = cell.flop["state"]
        # The clock tree has no delay here, so the state takes one; without
        # it a flop late in the tree would see its neighbour's new value.
        direct = [pin for pin in outputs if cell.functions.get(pin, "").strip() == state[0]]
        target = direct[0] if len(outputs) == 1 and direct else state[0]
        if target == state[0]:
            header.append("  wire %s;" % state[0])
        functions = " ".join(cell.functions.get(pin, "") for pin in outputs)
        if len(state) > 1 and re.search(r"\b%s\b" % re.escape(state[1]), functions):
            header.append("  wire %s = ~%s;" % (state[1], state[0]))
        header.append("  %s #%s state (%s, %s, %s);"
                      % (primitive, clock_to_q, target, clock, ", ".join(names)))
        if target == state[0]:
            for pin in outputs:
                header.append("  assign %s = %s;" % (pin, verilog_function(cell.functions[pin])))
    elif cell.other_state:
        raise NetlistError("%s: latch cell has no model" % cell.name)
    else:
        for pin in outputs:
            if pin not in cell.functions:
                raise NetlistError("%s: output %s has no function" % (cell.name, pin))
            function = cell.functions[pin]
            value = {"0": "1'b0", "1": "1'b1"}.get(function, None)
            header.append("  assign %s = %s;" % (pin, value or verilog_function(function)))
    header.append("endmodule")
    return "\n".join(lines + header) + "\n"


# ============================================================================
# Design view
# ============================================================================

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.followers = {}
        for name, cell in cells.items():
            self.followers[name] = follower_inversion(cell)

    def direction(self, kind, pin):
        if kind in self.modules:
            return self.modules[kind].directions.get(pin)
        cell = self.cells.get(kind)
        if cell is not None:
            return cell.directions.get(pin)
        return None

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    drivers[bit] = ("port", bit)
        for index, instance in enumerate(module.instances):
            for pin, bits in instance.pins.items():
                if self.direction(instance.kind, pin) in ("output", "inout"):
                    for position, bit in enumerate(bits):
                        if not bit.startswith("1'b"):
                            drivers[bit] = ("pin", index, pin, position)
        for index, (lhs, rhs) in enumerate(module.assigns):
            for position, bit in enumerate(lhs):
                drivers[bit] = ("assign", index, position)
        module.drivers = drivers
        return drivers

    def scan_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        found = []
        for instance in module.instances:
            if instance.kind in self.modules:
                found += self.scan_flops(instance.kind, prefix + instance.name + "/")
            elif is_scan_flop(self.cells.get(instance.kind)):
                found.append(prefix + instance.name)
        return found

    def plain_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        found = []
        for instance in module.instances:
            cell = self.cells.get(instance.kind)
            if instance.kind in self.modules:
                found += self.plain_flops(instance.kind, prefix + instance.name + "/")
            elif cell is not None and (cell.flop or cell.other_state) and not is_scan_flop(cell):
                found.append(prefix + instance.name)
        return found


# ============================================================================
# Chain trace
# ============================================================================

class Trace:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.followers = 0
        self.segments = []
        self.start = None
        self.problem = None


def trace_back(design, module, bit, memo, limit):
    # From scan_out back to a port
    key = (module.name, bit)
    if key in memo:
        return memo[key]
    trace = Trace()
    drivers = design.drivers(module)
    seen = set()
    local = []
    while True:
        if bit in seen or len(seen) > limit:
            trace.problem = "loop at net %s" % bit
            break
        seen.add(bit)
        if bit.startswith("1'b"):
            trace.problem = "net tied to %s" % bit
            break
        driver = drivers.get(bit)
        if driver is None:
            trace.problem = "net %s has no driver" % bit
            break
        if driver[0] == "port":
            trace.start = bit
            break
        if driver[0] == "assign":
            lhs, rhs = module.assigns[driver[1]]
            bit = rhs[driver[2]] if driver[2] < len(rhs) else "1'bz"
            continue
        instance = module.instances[driver[1]]
        if instance.kind in design.modules:
            lower = design.modules[instance.kind]
            port_bit = lower.port_bits(driver[2])[driver[3]]
            inner = trace_back(design, lower, port_bit, memo, limit)
            if local:
                trace.segments.append(("", list(reversed(local))))
                local = []
            trace.segments.append((instance.name + "/", port_bit))
            trace.flops += [instance.name + "/" + name for name in inner.flops]
            trace.inversions += inner.inversions
            trace.followers += inner.followers
            if inner.problem:
                trace.problem = "in %s: %s" % (instance.name, inner.problem)
                break
            port, position = split_bit(inner.start)
            bits = instance.pins.get(port, [])
            bit = bits[lower.port_bits(port).index(inner.start)] if bits else "1'bz"
            continue
        cell = design.cells.get(instance.kind)
        if cell is None:
            trace.problem = "net %s driven by %s %s, which has no model" % (bit, instance.kind, instance.name)
            break
        inversion = design.followers.get(instance.kind)
        if inversion is not None:
            trace.inversions += inversion
            trace.followers += 1
            (pin,) = [pin for pin, direction in cell.directions.items() if direction == "input"]
            bits = instance.pins.get(pin, [])
            bit = bits[0] if bits else "1'bz"
            continue
        if is_scan_flop(cell):
            trace.inversions += shift_inversion(cell, driver[2])
            trace.flops.append(instance.name)
            local.append(instance.name)
            bits = instance.pins.get("SI", [])
            bit = bits[0] if bits else "1'bz"
            continue
        value = constant_value(cell)
        if value is not None:
            trace.problem = "tied to %s by %s %s" % (value, instance.kind, instance.name)
            break
        trace.problem = "net %s driven by %s %s" % (bit, instance.kind, instance.name)
        break
    if local:
        trace.segments.append(("", list(reversed(local))))
    if trace.problem and local and trace.flops[-1] == local[-1]:
        trace.problem = "at SI of %s, %s" % (local[-1], trace.problem)
    memo[key] = trace
    return trace


def split_bit(bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match and not bit.startswith("\\"):
        return match.group(1), int(match.group(2))
    return bit, None


def shift_inversion(cell, pin):
    # Inversion from SI to the output
    state = cell.flop["state"]
    values = []
    for scan_bit in (False, True):
        inputs = {name: False for name, direction in cell.directions.items() if direction == "input"}
        inputs.update({"SE": True, "SI": scan_bit})
        held = bool(eval(python_function(cell.flop["next_state"]), {}, inputs))
        variables = {state[0]: held}
        if len(state) > 1:
            variables[state[1]] = not held
        values.append(bool(eval(python_function(cell.functions[pin]), {}, variables)))
    if values == [False, True]:
        return 0
    if values == [True, False]:
        return 1
    raise NetlistError("%s: output %s does not follow SI" % (cell.name, pin))


# ============================================================================
# Clock and enable trace
# ============================================================================

def port_source(design, module, bit, memo, limit=4096):
    # Input port behind a net
    key = (module.name, bit)
    if key in memo:
        return memo[key]
    drivers = design.drivers(module)
    inversions = 0
    start = bit
    result = (None, 0, "trace from %s too long" % start)
    for _ in range(limit):
        driver = drivers.get(bit)
        if driver is None:
            result = (None, 0, "net %s has no driver" % bit)
            break
        if driver[0] == "port":
            result = (bit, inversions, None)
            break
        if driver[0] == "assign":
            bit = module.assigns[driver[1]][1][driver[2]]
            continue
        instance = module.instances[driver[1]]
        cell = design.cells.get(instance.kind)
        inversion = design.followers.get(instance.kind)
        if inversion is not None:
            inversions += inversion
            (pin,) = [pin for pin, direction in cell.directions.items() if direction == "input"]
            bit = instance.pins[pin][0]
            continue
        if cell is not None and cell.gate and driver[2] == cell.gate_pins.get("out"):
            bit = instance.pins[cell.gate_pins["clock"]][0]
            continue
        result = (None, 0, "net %s driven by %s %s" % (bit, instance.kind, instance.name))
        break
    memo[key] = result
    return result


def flop_sources(design, module_name, pin_of, prefix, resolve, memo, sources):
    # Top port behind one pin of each scan flop
    module = design.modules[module_name]
    for instance in module.instances:
        if instance.kind in design.modules:
            lower = design.modules[instance.kind]

            def lower_resolve(port_bit, instance=instance, lower=lower):
                port, _ = split_bit(port_bit)
                bits = instance.pins.get(port, [])
                if not bits:
                    return (None, 0, "port %s of %s unconnected" % (port, instance.name))
                bit = bits[lower.port_bits(port).index(port_bit)]
                source, inversions, problem = port_source(design, module, bit, memo)
                if problem is not None:
                    return (None, 0, problem)
                source, outer_inversions, problem = resolve(source)
                return (source, inversions + outer_inversions, problem)

            flop_sources(design, instance.kind, pin_of, prefix + instance.name + "/", lower_resolve,
                         memo, sources)
            continue
        cell = design.cells.get(instance.kind)
        if not is_scan_flop(cell):
            continue
        bits = instance.pins.get(pin_of(cell), [])
        if not bits:
            sources[prefix + instance.name] = "unknown (unconnected)"
            continue
        source, inversions, problem = port_source(design, module, bits[0], memo)
        if problem is None:
            source, outer_inversions, problem = resolve(source)
            inversions += outer_inversions
        if problem is not None:
            sources[prefix + instance.name] = "unknown (%s)" % problem
        else:
            sources[prefix + instance.name] = ("~" if inversions % 2 else "") + source


def clock_pin(cell):
    return cell.flop["clocked_on"].strip().lstrip("!").strip()


def enable_pin(cell):
    return "SE"


# ============================================================================
# Shift cone
# ============================================================================

def shift_cone(design, module, port_bits, cones):
    # Instances that scan_out needs in shift mode. The D pin of a scan flop
    # and the enable of a clock gate are left out, and so are their cones.
    drivers = design.drivers(module)
    keep = cones.setdefault(module.name, {"instances": set(), "reached": {}})
    reached_ports = set()
    pending = list(port_bits)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen or bit.startswith("1'b"):
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "port":
            reached_ports.add(bit)
            continue
        if driver[0] == "assign":
            lhs, rhs = module.assigns[driver[1]]
            keep.setdefault("assigns", set()).add(driver[1])
            pending += rhs
            continue
        index = driver[1]
        instance = module.instances[index]
        if instance.kind in design.modules:
            lower = design.modules[instance.kind]
            port_bit = lower.port_bits(driver[2])[driver[3]]
            keep["instances"].add(index)
            inner = keep["reached"].get((index, port_bit))
            if inner is None:
                inner = shift_cone(design, lower, [port_bit], cones)
                keep["reached"][(index, port_bit)] = inner
            for inner_bit in inner:
                port, _ = split_bit(inner_bit)
                bits = instance.pins.get(port, [])
                if bits:
                    pending.append(bits[lower.port_bits(port).index(inner_bit)])
            continue
        keep["instances"].add(index)
        cell = design.cells.get(instance.kind)
        if cell is None:
            raise NetlistError("shift path reaches %s %s, which has no model" % (instance.kind, instance.name))
        for pin, bits in instance.pins.items():
            if cell.directions.get(pin) == "input" and pin not in left_out_pins(cell):
                pending += bits
    return reached_ports


def left_out_pins(cell):
    if is_scan_flop(cell):
        return {"D"}
    if cell.gate:
        return {cell.gate_pins.get("enable")}
    return set()


def emit_bit(bit):
    if bit.startswith("\\"):
        return bit + " "
    return bit


def emit_bits(bits):
    if len(bits) == 1:
        return emit_bit(bits[0])
    return "{" + ", ".join(emit_bit(bit) for bit in bits) + "}"


def emit_name(name):
    return name if SIMPLE.match(name) else "\\" + name + " "


def write_module(module, design, keep, delay, handle):
    handle.write("module %s (%s);\n" % (module.name, ", ".join(emit_name(port) for port in module.ports)))
    declared = set()
    for port in module.ports:
        span = module.ranges.get(port)
        width = " [%d:%d]" % span if span else ""
        handle.write(" %s%s %s;\n" % (module.directions.get(port, "inout"), width, emit_name(port)))
        declared.add(port)

    instances = sorted(keep.get("instances", ()))
    assigns = sorted(keep.get("assigns", ()))
    used = set()
    for index in instances:
        for bits in module.instances[index].pins.values():
            used.update(bits)
    for index in assigns:
        used.update(module.assigns[index][0])
        used.update(module.assigns[index][1])
    buses = set()
    for bit in sorted(used):
        if bit.startswith("1'b") or bit in declared:
            continue
        name, position = split_bit(bit)
        if position is not None and name in module.ranges:
            buses.add(name)
        else:
            handle.write(" wire %s;\n" % emit_bit(bit))
            declared.add(bit)
    for name in sorted(buses - declared):
        handle.write(" wire [%d:%d] %s;\n" % (module.ranges[name] + (emit_name(name),)))

    for index in assigns:
        lhs, rhs = module.assigns[index]
        handle.write(" assign %s = %s;\n" % (emit_bits(lhs), emit_bits(rhs)))
    for index in instances:
        instance = module.instances[index]
        cell = design.cells.get(instance.kind)
        left_out = left_out_pins(cell) if cell is not None else set()
        primitive = direct_primitive(cell)
        if primitive is not None:
            name, order = primitive
            connections = ["1'bx" if pin in left_out else emit_bits(instance.pins[pin])
                           if instance.pins.get(pin) else "1'bz" for pin in order]
            handle.write(" %s #%s %s (%s);\n" % (name, delay, emit_name(instance.name), ", ".join(connections)))
            continue
        connections = []
        for pin, bits in instance.pins.items():
            if pin in left_out:
                connections.append(".%s(1'bx)" % pin)
            elif bits:
                connections.append(".%s(%s)" % (pin, emit_bits(bits)))
            else:
                connections.append(".%s()" % pin)
        handle.write(" %s %s (%s);\n" % (instance.kind, emit_name(instance.name), ", ".join(connections)))
    handle.write("endmodule\n\n")


# ============================================================================
# Chain files
# ============================================================================

def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4:
                raise NetlistError("%s:%d: expected 'chain position instance inversions'" % (path, number))
            chain, position, name, inversions = fields
            if not (chain.isdigit() and position.isdigit() and inversions.isdigit()):
                raise NetlistError("%s:%d: line not understood" % (path, number))
            if int(position) != len(chains[int(chain)]):
                raise NetlistError("%s:%d: position %s out of order" % (path, number, position))
            chains[int(chain)].append(name.replace("\\", ""))
    return dict(chains)


# ============================================================================
# Prepare
# ============================================================================

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def chain_bit(module, port, chain):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        if min(msb, lsb) != 0:
            raise NetlistError("%s[%d:%d] does not start at bit 0" % (port, msb, lsb))
        return "%s[%d]" % (port, chain)
    return port


def expected_flops(trace, file_chains, lower_chains, chain, problems):
    if chain in file_chains:
        return file_chains[chain], "file"
    if lower_chains and any(segment[0] for segment in trace.segments):
        expected = []
        for segment in reversed(trace.segments):
            prefix = segment[0]
            if not prefix:
                expected += segment[1]
                continue
            port_bit = segment[1]
            _, lower_chain = split_bit(port_bit)
            if lower_chain not in lower_chains:
                problems.append("partition chain %s not in its chain file" % lower_chain)
                continue
            expected += [prefix + name for name in lower_chains[lower_chain]]
        return expected, "files"
    if file_chains and not any(segment[0] for segment in trace.segments):
        problems.append("chain not in chain file")
    return None, "trace"


def prepare(arguments):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise NetlistError("%s missing" % path)
    modules = read_netlists(arguments.netlist)
    top = arguments.top or top_module(modules)
    if top not in modules:
        raise NetlistError("module %s not in the netlists" % top)

    kinds = {instance.kind for module in modules.values() for instance in module.instances}
    kinds -= set(modules)
    cells = read_liberty(liberty_files(arguments.liberty_dir, kinds))
    design = Design(modules, cells, top)
    module = modules[top]

    for port in (arguments.scan_in, arguments.scan_out, arguments.scan_enable):
        if port not in module.directions:
            raise NetlistError("%s has no port %s" % (top, port))
    count = len(module.port_bits(arguments.scan_out))
    if len(module.port_bits(arguments.scan_in)) != count:
        raise NetlistError("%s and %s differ in width" % (arguments.scan_in, arguments.scan_out))

    file_chains = read_chains(arguments.chains) if arguments.chains else {}
    lower_chains = read_chains(arguments.partition_chains) if arguments.partition_chains else {}
    for chain in file_chains:
        if chain >= count:
            raise NetlistError("chain %d of the chain file has no port" % chain)

    # Flop clocks and scan enables
    all_flops = design.scan_flops(top)
    clocks = {}
    flop_sources(design, top, clock_pin, "", lambda bit: (bit, 0, None), {}, clocks)
    enables = {}
    flop_sources(design, top, enable_pin, "", lambda bit: (bit, 0, None), {}, enables)
    stray_enables = sorted(name for name, source in enables.items() if source != arguments.scan_enable)

    # Chains
    memo = {}
    limit = 2 * len(all_flops) + 100000
    chains = []
    traces = []
    for chain in range(count):
        trace = trace_back(design, module, chain_bit(module, arguments.scan_out, chain), memo, limit)
        traces.append(trace)
        problems = []
        expected_in = chain_bit(module, arguments.scan_in, chain)
        if trace.problem:
            problems.append("broken: " + trace.problem)
        elif trace.start != expected_in:
            problems.append("reaches %s, not %s" % (trace.start, expected_in))
        traced = list(reversed(trace.flops))

        expected, source = expected_flops(trace, file_chains, lower_chains, chain, problems)
        if expected is not None and not trace.problem and expected != traced:
            difference = next((index for index, (listed, found) in enumerate(zip(expected, traced))
                               if listed != found), min(len(expected), len(traced)))
            problems.append("netlist differs from chain file at position %d (file %d flops, netlist %d)"
                            % (difference, len(expected), len(traced)))
        length = len(expected) if expected is not None else (None if trace.problem else len(traced))

        chain_clocks = sorted({clocks.get(name, "unknown") for name in traced})
        if len(chain_clocks) > 1:
            problems.append("mixed clocks: " + " ".join(chain_clocks))
        if any(clock.startswith("unknown") or clock == "none" for clock in chain_clocks):
            problems.append("flop clock not traced to a port")
        chains.append({
            "chain": chain, "length": length, "traced": len(traced), "source": source,
            "inversions": None if trace.problem else trace.inversions,
            "followers": trace.followers,
            "clock": chain_clocks[0] if len(chain_clocks) == 1 else None,
            "problems": problems,
        })

    # Flops on no chain or on two
    counts = defaultdict(int)
    for trace in traces:
        for name in trace.flops:
            counts[name] += 1
    unchained = [name for name in all_flops if counts.get(name, 0) == 0]
    shared = sorted(name for name, number in counts.items() if number > 1)
    plain = design.plain_flops(top)

    # Clocks of the bench
    clock_ports = [port for port in arguments.clocks.split() if port in module.directions]
    for chain in chains:
        port = (chain["clock"] or "").lstrip("~")
        if port and port not in clock_ports and port in module.directions:
            clock_ports.append(port)
    if not clock_ports:
        raise NetlistError("%s has none of the clock ports %s" % (top, arguments.clocks))

    # Shift view of each chain
    used_kinds = set()
    order = ordered_modules(modules, top)
    longest = 1
    for chain in chains:
        cones = {}
        shift_cone(design, module, [chain_bit(module, arguments.scan_out, chain["chain"])], cones)
        folder = os.path.join(work, "chain_%d" % chain["chain"])
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "shift_netlist.v"), "w") as handle:
            handle.write("// shift view of %s chain %d from %s\n\n"
                         % (top, chain["chain"], " ".join(arguments.netlist)))
            for name in order:
                write_module(modules[name], design, cones.get(name, {}), arguments.clock_to_q, handle)
        for name in order:
            for index in cones.get(name, {}).get("instances", ()):
                used_kinds.add(modules[name].instances[index].kind)
        chain["cells"] = sum(len(cones.get(name, {}).get("instances", ())) for name in modules)
        chain["cycles"] = 2 * max(chain["length"] or chain["traced"], 1) + arguments.extra
        longest = max(longest, chain["cycles"])

    # Patterns and benches
    generator = random.Random(arguments.seed)
    pattern_path = os.path.join(os.path.abspath(work), "pattern.mem")
    with open(pattern_path, "w") as handle:
        for _ in range(longest):
            handle.write(format(generator.getrandbits(count), "0%db" % count) + "\n")
    for chain in chains:
        folder = os.path.abspath(os.path.join(work, "chain_%d" % chain["chain"]))
        write_bench(os.path.join(folder, "scan_shift_tb.v"), top, arguments, chains, clock_ports,
                    chain["cycles"], longest, pattern_path, os.path.join(folder, "shift.out"))

    # Cell models
    used_kinds -= set(modules)
    missing = sorted(kind for kind in used_kinds if kind not in cells or not STANDARD_CELL.search(kind))
    if missing:
        raise NetlistError("shift path reaches cells without a model: %s" % " ".join(missing))
    with open(os.path.join(work, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for kind in sorted(used_kinds):
            handle.write(cell_model(cells[kind], arguments.clock_to_q) + "\n")

    plan = {
        "top": top, "netlists": arguments.netlist, "count": count, "chains": chains,
        "clock_ports": clock_ports, "scan_flops": len(all_flops),
        "unchained": unchained[:20], "unchained_count": len(unchained),
        "shared": shared[:20], "shared_count": len(shared), "plain_flops": len(plain),
        "clock_census": census(clocks),
        "stray_enables": ["%s from %s" % (name, enables[name]) for name in stray_enables[:20]],
        "stray_enable_count": len(stray_enables), "scan_enable": arguments.scan_enable,
    }
    with open(os.path.join(work, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    print("scan: %s, %d scan flops on %d chains, %d cell types, up to %d cycles"
          % (top, len(all_flops), count, len(used_kinds), longest))


def census(clocks):
    counts = defaultdict(int)
    for clock in clocks.values():
        counts[clock] += 1
    return dict(counts)


def ordered_modules(modules, top):
    order = []

    def visit(name):
        if name in order:
            return
        for instance in modules[name].instances:
            if instance.kind in modules:
                visit(instance.kind)
        order.append(name)

    visit(top)
    return order


def write_bench(path, top, arguments, chains, clock_ports, cycles, depth, pattern_path, out_path):
    count = len(chains)
    half = arguments.period / 2.0
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        "  reg  [%d:0] scan_in = %d'b0;" % (count - 1, count),
        "  wire [%d:0] scan_out;" % (count - 1),
        "  reg         scan_enable = 1'b1;",
        "  reg  [%d:0] pattern [0:%d];" % (count - 1, depth - 1),
        "  integer     out_file;",
    ]
    for port in clock_ports:
        lines.append("  reg         %s = 1'b0;" % port)
        lines.append("  integer     %s_cycle;" % port)
    connections = [".%s(scan_in)" % arguments.scan_in, ".%s(scan_out)" % arguments.scan_out,
                   ".%s(scan_enable)" % arguments.scan_enable]
    connections += [".%s(%s)" % (port, port) for port in clock_ports]
    lines += [
        "",
        "  %s dut (%s);" % (top, ", ".join(connections)),
        "",
        "  initial begin",
        "    $readmemb(\"%s\", pattern);" % pattern_path,
        "    out_file = $fopen(\"%s\", \"w\");" % out_path,
        "    fork",
    ]

    # Each clock drives and samples its own chains, a quarter period after
    # the one before, from one idle period on.
    for offset, port in enumerate(clock_ports):
        members = [chain["chain"] for chain in chains if (chain["clock"] or "").lstrip("~") == port]
        if offset == 0:
            members += [chain["chain"] for chain in chains
                        if (chain["clock"] or "").lstrip("~") not in clock_ports]

        def drive(index):
            return ["scan_in[%d] = pattern[%s][%d];" % (chain, index, chain) for chain in members]

        lines += ["      begin", "        #%g;" % (arguments.period + offset * arguments.period / 4.0)]
        lines += ["        " + line for line in drive("0")]
        lines += [
            "        for (%s_cycle = 0; %s_cycle < %d; %s_cycle = %s_cycle + 1) begin"
            % (port, port, cycles, port, port),
            "          #%g %s = 1'b1;" % (half, port),
            "          #%g %s = 1'b0;" % (half, port),
            "          $fdisplay(out_file, \"%s %%0d %%b\", %s_cycle, scan_out);" % (port, port),
            "          if (%s_cycle + 1 < %d) begin" % (port, cycles),
        ]
        lines += ["            " + line for line in drive("%s_cycle + 1" % port)]
        lines += ["          end", "        end", "      end"]

    lines += [
        "    join",
        "    $fdisplay(out_file, \"end\");",
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Check
# ============================================================================

def find_lag(outputs, pattern, chain, limit):
    for lag in range(0, limit):
        for inverted in (0, 1):
            compared = 0
            matched = True
            for cycle in range(max(lag - 1, 0), len(outputs)):
                index = cycle + 1 - lag
                if index < 0:
                    continue
                value = outputs[cycle]
                if value not in "01" or int(value) != pattern[index][chain] ^ inverted:
                    matched = False
                    break
                compared += 1
            if matched and compared >= 64:
                return lag, inverted
    return None


def read_outputs(path, count):
    outputs = defaultdict(list)
    if not os.path.isfile(path):
        return outputs, "no simulation output"
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                return outputs, None
            if len(fields) != 3 or len(fields[2]) != count:
                return outputs, "line not understood in %s: %s" % (path, line.strip())
            outputs[fields[0]].append(fields[2][::-1])
    return outputs, "simulation did not finish"


def simulation_status(folder):
    path = os.path.join(folder, "sim.rc")
    if not os.path.isfile(path):
        return "simulation not run"
    with open(path) as handle:
        text = handle.read().strip()
    if text == "0":
        return None
    if text == "124":
        return "simulation timed out"
    return "simulation failed (%s)" % text


def compare(stream, pattern, number, length, inversions, cycles):
    failures = []
    flush = max(length - 1, 0)
    unknown = sum(1 for value in stream[flush:] if value not in "01")
    wrong = 0
    first = None
    for cycle in range(flush, cycles):
        value = stream[cycle]
        if value in "01" and int(value) != pattern[cycle + 1 - length][number] ^ (inversions % 2):
            wrong += 1
            if first is None:
                first = cycle
    if unknown:
        failures.append("%d unknown bits at scan_out after the flush" % unknown)
    if wrong:
        failures.append("%d of %d bits wrong, first at cycle %d" % (wrong, cycles - flush, first))
    if failures:
        lag = find_lag(stream, pattern, number, cycles - 64)
        if lag is None:
            failures.append("pattern not seen at scan_out")
        else:
            failures.append("pattern seen after %d flops%s" % (lag[0], ", inverted" if lag[1] else ""))
    return failures, cycles - flush


def check(arguments):
    work = arguments.work
    with open(os.path.join(work, "plan.json")) as handle:
        plan = json.load(handle)
    count = plan["count"]
    with open(os.path.join(work, "pattern.mem")) as handle:
        pattern = [[int(bit) for bit in reversed(line.strip())] for line in handle if line.strip()]

    failed = False
    print("%-6s %-9s %7s %10s  %-6s  %s" % ("chain", "clock", "length", "inversions", "result", "detail"))
    for chain in plan["chains"]:
        number = chain["chain"]
        folder = os.path.join(work, "chain_%d" % number)
        failures = list(chain["problems"])
        detail = []
        length = chain["length"]
        inversions = chain["inversions"] if chain["inversions"] is not None else length
        clock = (chain["clock"] or plan["clock_ports"][0]).lstrip("~")
        status = simulation_status(folder)
        outputs, problem = read_outputs(os.path.join(folder, "shift.out"), count)
        stream = [line[number] for line in outputs.get(clock, [])]
        if status or problem:
            failures.append(status or problem)
        elif len(stream) != chain["cycles"]:
            failures.append("%d of %d cycles recorded" % (len(stream), chain["cycles"]))
        elif length is None:
            failures.append("length unknown, nothing compared")
        else:
            wrong, compared = compare(stream, pattern, number, length, inversions, chain["cycles"])
            failures += wrong
            if not wrong:
                detail.append("%d bits compared after the flush" % compared)
        detail.append("%d cells simulated" % chain["cells"])
        result = "FAIL" if failures else "pass"
        failed |= bool(failures)
        print("%-6d %-9s %7s %10s  %-6s  %s" % (
            number, chain["clock"] or "-", "-" if length is None else length,
            "-" if chain["inversions"] is None else chain["inversions"], result,
            "; ".join(failures + detail)))

    print("scan flops: %d, by clock: %s" % (plan["scan_flops"], ", ".join(
        "%s %d" % item for item in sorted(plan["clock_census"].items()))))
    if plan["unchained_count"]:
        failed = True
        print("FAIL: %d scan flops on no chain, such as %s" % (plan["unchained_count"], plan["unchained"][0]))
    if plan["shared_count"]:
        failed = True
        print("FAIL: %d scan flops on two chains, such as %s" % (plan["shared_count"], plan["shared"][0]))
    if plan["stray_enable_count"]:
        failed = True
        print("FAIL: %d scan flops with SE not from %s, such as %s"
              % (plan["stray_enable_count"], plan["scan_enable"], plan["stray_enables"][0]))
    if plan["plain_flops"]:
        print("flops without scan: %d" % plan["plain_flops"])
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan shift check of a gate netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--top")
    setup.add_argument("--chains")
    setup.add_argument("--partition-chains")
    setup.add_argument("--liberty-dir", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--scan-in", default="scan_in")
    setup.add_argument("--scan-out", default="scan_out")
    setup.add_argument("--scan-enable", default="scan_en")
    setup.add_argument("--clocks", default="clk ring_clk")
    setup.add_argument("--period", type=float, default=10.0)
    setup.add_argument("--clock-to-q", default="0.05")
    setup.add_argument("--extra", type=int, default=64)
    setup.add_argument("--seed", type=int, default=1)

    result = commands.add_parser("check")
    result.add_argument("--work", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("scan: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
