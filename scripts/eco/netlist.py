"""Gate-level Verilog and Liberty readers for the ECO scripts."""

import itertools
import re


class NetlistError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.groups = None

    def direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.outputs or base in self.outputs:
            return "output"
        if pin in self.inputs or base in self.inputs:
            return "input"
        return None

    def is_buffer(self):
        return (not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.functions.get(self.outputs[0], "").strip("() ") == self.inputs[0])

    def is_inverter(self):
        return (not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.functions.get(self.outputs[0], "").replace(" ", "") in (f"!({self.inputs[0]})",
                                                                                  f"!{self.inputs[0]}"))

    def is_tie(self):
        if self.sequential or self.inputs or len(self.outputs) != 1:
            return None
        value = self.functions.get(self.outputs[0], "").strip('" ')
        return value if value in ("0", "1") else None

    def symmetric_groups(self):
        """Input pins that can be swapped in pairs without changing any output."""
        if self.groups is None:
            self.groups = self.find_groups()
        return self.groups

    def find_groups(self):
        if self.sequential or not self.outputs or len(self.inputs) > 8:
            return [[pin] for pin in self.inputs]
        tables = [truth_table(self.functions[output], self.inputs) for output in self.outputs
                  if output in self.functions]
        if len(tables) != len(self.outputs):
            return [[pin] for pin in self.inputs]
        groups = []
        for pin in self.inputs:
            for group in groups:
                if all(swap_keeps(table, self.inputs, group[0], pin) for table in tables):
                    group.append(pin)
                    break
            else:
                groups.append([pin])
        return groups


TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|/\*.*?\*/',
                   re.S)


def read_liberty(paths):
    """{cell name: Cell} with pin directions, clock pins, output functions and whether it holds state."""
    cells = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        stack = []
        cell = None
        for match in TOKEN.finditer(text):
            group, argument, attribute, value = match.group(1), match.group(2), match.group(3), match.group(4)
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                continue
            if match.group(0) == "}":
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
                continue
            if attribute is None or cell is None or not stack:
                continue
            kind, pin = stack[-1]
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            if kind not in ("pin", "bus") or len(stack) < 3 or stack[-2][0] not in ("cell", "bus"):
                continue
            if stack[-2][0] == "bus":
                continue
            if attribute == "direction":
                target = cell.outputs if value == "output" else cell.inputs if value == "input" else None
                if target is not None and pin not in target:
                    target.append(pin)
            elif attribute == "clock" and value == "true":
                cell.clocks.add(pin)
            elif attribute == "function":
                cell.functions[pin] = value
        if stack:
            raise NetlistError(f"{path}: unbalanced braces at the end")
    return cells


TOKENS = {}


class Bits:
    """Operations on patterns packed into integers, one bit a pattern."""

    def __init__(self, mask):
        self.mask = mask

    def constant(self, value):
        return self.mask if value else 0

    def negate(self, value):
        return self.mask ^ value

    def both(self, first, second):
        return first & second

    def either(self, first, second):
        return first | second

    def differ(self, first, second):
        return first ^ second


class Terms:
    """Operations that build SMT-LIB terms."""

    def constant(self, value):
        return "true" if value else "false"

    def negate(self, value):
        return f"(not {value})"

    def both(self, first, second):
        return f"(and {first} {second})"

    def either(self, first, second):
        return f"(or {first} {second})"

    def differ(self, first, second):
        return f"(xor {first} {second})"


def evaluate(expression, values, mask=1, algebra=None):
    """Value of a Liberty function (! ' * & + | ^, parentheses, 0, 1) under {pin: value}, bit by bit over
    the bits of mask, or in another algebra."""
    if algebra is None:
        algebra = Bits(mask)
    if expression not in TOKENS:
        TOKENS[expression] = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    tokens = TOKENS[expression]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return algebra.negate(primary())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise NetlistError(f"function {expression}: unbalanced parentheses")
            result = value
        elif token in ("0", "1"):
            result = algebra.constant(token == "1")
        elif token is not None and token in values:
            result = values[token]
        else:
            raise NetlistError(f"function {expression}: unknown term {token}")
        while peek() == "'":
            take()
            result = algebra.negate(result)
        return result

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = algebra.differ(value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = algebra.both(value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = algebra.either(value, conjunction())
        return value

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f"function {expression}: unparsed text")
    return result


def truth_table(function, pins):
    return tuple(evaluate(function, dict(zip(pins, bits))) for bits in itertools.product((0, 1), repeat=len(pins)))


def swap_keeps(table, pins, first, second):
    a, b = pins.index(first), pins.index(second)
    for index, bits in enumerate(itertools.product((0, 1), repeat=len(pins))):
        swapped = list(bits)
        swapped[a], swapped[b] = swapped[b], swapped[a]
        other = int("".join(map(str, swapped)), 2)
        if table[index] != table[other]:
            return False
    return True


# Verilog

class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}


IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
REFERENCE = re.compile(rf"\s*({IDENTIFIER})\s*(\[\s*\d+\s*\])?\s*$|\s*(\d+)'([bh])([0-9a-fA-F]+)\s*$")


def net_name(text):
    """Name of one bit: escapes and the space that ends them are dropped, a bit select is kept."""
    match = REFERENCE.match(text)
    if not match:
        raise NetlistError(f"unparsed net reference: {text.strip()}")
    if match.group(3):
        width, radix, digits = int(match.group(3)), match.group(4), match.group(5)
        value = int(digits, 2 if radix == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = match.group(1).lstrip("\\")
    if match.group(2):
        name += "[" + match.group(2).strip("[] ") + "]"
    return [name]


def split_concatenation(text):
    text = text.strip()
    if not text.startswith("{"):
        return None
    if not text.endswith("}"):
        raise NetlistError(f"unparsed concatenation: {text[:60]}")
    return [part for part in re.split(r",(?![^{]*\})", text[1:-1]) if part.strip()]


def bits_of(text, buses):
    """Net names of an expression, most significant first, with buses expanded."""
    parts = split_concatenation(text)
    if parts is not None:
        return [bit for part in parts for bit in bits_of(part, buses)]
    if not text.strip():
        return []
    name = net_name(text)
    if len(name) == 1 and name[0] in buses and "[" not in text:
        high, low = buses[name[0]]
        step = -1 if high >= low else 1
        return [f"{name[0]}[{bit}]" for bit in range(high, low + step, step)]
    return name


STATEMENT = re.compile(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
INSTANCE = re.compile(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(")


def read_verilog(path):
    """The one module of a flat netlist: ports by bit, and instances with {pin bit: net bit}."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, one expected")
    netlist = Netlist(modules[0][0])
    buses = {}
    body = modules[0][2]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.split()[0] in ("input", "output", "inout", "wire"):
            declaration = STATEMENT.match(statement)
            kind = declaration.group(1)
            names = [name.strip().lstrip("\\") for name in declaration.group(5).split(",") if name.strip()]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    buses[name] = (high, low)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits = [name]
                if kind == "input":
                    netlist.inputs += bits
                elif kind == "output":
                    netlist.outputs += bits
                elif kind == "inout":
                    raise NetlistError(f"{path}: inout port {name}")
            continue
        if statement.startswith("assign"):
            raise NetlistError(f"{path}: assign statements are not read: {statement[:60]}")
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body_text = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        starts = list(CONNECTION.finditer(body_text))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(body_text)
            argument = body_text[start.end():end].rstrip().rstrip(",").rstrip()
            if not argument.endswith(")"):
                raise NetlistError(f"{path}: unparsed connection of {name}: {argument[:60]}")
            bits = bits_of(argument[:-1], buses)
            pin = start.group(1).lstrip("\\")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        if name in netlist.instances:
            raise NetlistError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = Instance(name, cell, pins)
    return netlist
