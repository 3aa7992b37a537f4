"""Scan chains of a netlist: traced from its text, then judged against the shift simulation."""

import argparse
import hashlib
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple

TOKEN = re.compile(
    r"\s*(?://[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},.;:=#])"
    r"|(?P<unknown>.)|$)",
    re.S,
)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
# Spare cells carry instance names spare_<island>_<role><k>; a spare scan flop stays off the chains.
SPARE_PREFIX = "spare_"
# A metal change may put a mux on a chain whose select is the scan enable (release 2.2's read word).
SCAN_ENABLE_PORT = "scan_en"
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


class Token(NamedTuple):
    kind: str
    text: str
    start: int
    end: int


@dataclass
class Connection:
    net: object
    start: int
    end: int


@dataclass(eq=False)
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)
    body_start: int = 0
    open_pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    text: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: dict = field(default_factory=dict)
    header_end: int = 0


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "unknown":
            start = match.start(kind)
            raise NetlistError(f"line {text.count(chr(10), 0, start) + 1}: cannot read '{text[start:start + 20]}'")
        if kind:
            tokens.append(Token(kind, match.group(kind), match.start(kind), match.end()))
    return tokens


def net_name(token):
    if token.kind == "escaped":
        name = token.text[1:]
        return name if PLAIN_NAME.fullmatch(name) else token.text
    return token.text


# net expressions
# A single net is its name, a bit of a bus 'name[index]', a constant its text, and a
# concatenation the list of its members. Any other expression is kept as a tuple of its text.
def read_expression(tokens):
    if tokens and tokens[0].text == "{" and tokens[-1].text == "}":
        members = [[]]
        for token in tokens[1:-1]:
            if token.text == ",":
                members.append([])
            else:
                members[-1].append(token)
        if all(member and member[0].text != "{" for member in members):
            return [read_expression(member) for member in members]
    if len(tokens) == 1 and tokens[0].kind in ("name", "escaped"):
        return net_name(tokens[0])
    if len(tokens) == 1 and tokens[0].kind == "number":
        return tokens[0].text
    if (len(tokens) == 4 and tokens[0].kind in ("name", "escaped") and tokens[1].text == "["
            and tokens[2].kind == "number" and tokens[3].text == "]"):
        return f"{net_name(tokens[0])}[{tokens[2].text}]"
    return tuple(token.text for token in tokens)


def bus_range(tokens):
    if tokens and tokens[0].text == "[":
        close = next(index for index, token in enumerate(tokens) if token.text == "]")
        bounds = [int(token.text) for token in tokens[1:close] if token.kind == "number"]
        return range(min(bounds), max(bounds) + 1), tokens[close + 1:]
    return None, tokens


def read_instance(statement):
    cell = statement[0].text
    position = 1
    if statement[position].text == "#":
        depth = 0
        for position in range(position + 1, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[position].text, 0)
            if depth == 0:
                break
        position += 1
    instance = Instance(cell, net_name(statement[position]), body_start=statement[position + 1].end)
    body = statement[position + 2:-2]
    index = 0
    while index < len(body):
        if body[index].text == ",":
            index += 1
            continue
        if body[index].text != "." or body[index + 2].text != "(":
            raise NetlistError(f"instance {instance.name}: only named pin connections are read")
        pin = body[index + 1].text
        depth = 1
        end = index + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end].text, 0)
            end += 1
        inner = body[index + 3:end - 1]
        if inner:
            instance.pins[pin] = Connection(read_expression(inner), inner[0].start, inner[-1].end)
        else:
            instance.open_pins[pin] = body[index + 2].end
        index = end
    return instance


def read_netlist(path, top):
    text = Path(path).read_text()
    tokens = tokenize(text)
    starts = [index for index, token in enumerate(tokens)
              if token.text == "module" and index + 1 < len(tokens) and tokens[index + 1].text == top]
    if len(starts) != 1:
        raise NetlistError(f"{path}: module {top} found {len(starts)} times")
    index = starts[0]
    while tokens[index].text != ";":
        index += 1
    netlist = Netlist(text, header_end=tokens[index].end)
    statement = []
    for token in tokens[index + 1:]:
        if token.text == "endmodule":
            break
        if token.text != ";":
            statement.append(token)
            continue
        statement.append(token)
        keyword = statement[0].text
        if keyword in ("input", "output", "inout"):
            bits, names = bus_range(statement[1:-1])
            for name in (net_name(token) for token in names if token.kind in ("name", "escaped")):
                netlist.ports[name] = (keyword, bits)
        elif keyword == "assign":
            equals = next(position for position, token in enumerate(statement) if token.text == "=")
            netlist.assigns[read_expression(statement[1:equals])] = read_expression(statement[equals + 1:-1])
        elif keyword not in DECLARATIONS:
            netlist.instances.append(read_instance(statement))
        statement = []
    else:
        raise NetlistError(f"{path}: module {top} has no endmodule")
    return netlist


# pin directions and functions of the cells, from their simulation models
@dataclass
class Cell:
    inputs: list
    outputs: list
    inverting: bool


def read_cells(model_files):
    cells = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            inputs = []
            outputs = []
            for declaration in re.finditer(r"\b(input|output)\b\s*(?:\[[^\]]*\])?\s*([^;]+);", module.group(3)):
                names = [name.strip() for name in declaration.group(2).split(",")]
                (inputs if declaration.group(1) == "input" else outputs).extend(names)
            inverting = bool(re.search(r"\bnot\s*\(", module.group(3)))
            cells[module.group(1)] = Cell(inputs, outputs, inverting)
    return cells


# structural trace
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for name, (direction, bits) in netlist.ports.items():
            if direction == "input":
                for bit in ([f"{name}[{index}]" for index in bits] if bits else [name]):
                    self.drivers[bit] = ("port", bit)
        for left, right in netlist.assigns.items():
            self.drivers[left] = ("assign", right)
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"no model of cell {instance.cell} ({instance.name})")
            for pin in cell.outputs:
                if pin not in instance.pins:
                    continue
                net = instance.pins[pin].net
                for member in net if isinstance(net, list) else [net]:
                    if isinstance(member, str):
                        self.drivers[member] = ("cell", instance, pin)
        self.flops = [instance for instance in netlist.instances if self.is_flop(instance)]
        self.scan_flops = [instance for instance in self.flops if "SCD" in self.cells[instance.cell].inputs]
        self.scan_flop_set = set(self.scan_flops)
        self.spare_flops = [instance for instance in self.scan_flops if instance.name.startswith(SPARE_PREFIX)]
        self.spare_flop_set = set(self.spare_flops)

    def is_flop(self, instance):
        cell = self.cells[instance.cell]
        return "CLK" in cell.inputs and ("Q" in cell.outputs or "Q_N" in cell.outputs) and "GCLK" not in cell.outputs

    def source(self, net, through_clock_gates=False, through_scan_muxes=False):
        """The port, cell pin or constant behind a net, past buffers and inverters, and the inversions on the way.
        Through scan muxes, a two-input mux whose select is the scan-enable port, uninverted, is passed to its
        A1 input, the input that it takes in shift."""
        inversions = 0
        for _ in range(10000):
            if not isinstance(net, str):
                return ("expression", net), inversions
            if re.fullmatch(r"\d*'[sS]?[bB][01]|[01]", net):
                return ("constant", net[-1]), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            cell = self.cells[instance.cell]
            connected = [pin for pin in cell.inputs if pin in instance.pins]
            if not cell.inputs:
                return ("tie", instance), inversions
            if len(cell.inputs) == 1 and len(cell.outputs) == 1 and connected:
                inversions += cell.inverting
                net = instance.pins[connected[0]].net
                continue
            if through_clock_gates and "GCLK" in cell.outputs and "CLK" in instance.pins:
                net = instance.pins["CLK"].net
                continue
            if through_scan_muxes and set(cell.inputs) == {"A0", "A1", "S"} and "S" in instance.pins \
                    and "A1" in instance.pins:
                (select_kind, *select), select_inversions = self.source(instance.pins["S"].net)
                if select_kind == "port" and select[0] == SCAN_ENABLE_PORT and select_inversions % 2 == 0:
                    net = instance.pins["A1"].net
                    continue
            return driver, inversions
        raise NetlistError(f"net {net}: the buffer path does not end")

    def clock_of(self, flop):
        if "CLK" not in flop.pins:
            return "no clock port (CLK open)"
        (kind, *rest), _ = self.source(flop.pins["CLK"].net, through_clock_gates=True)
        return rest[0] if kind == "port" else f"no clock port ({describe(kind, rest)})"

    def trace_chain(self, index, in_port, out_port):
        """Flops of one chain from scan in to scan out, or the fault that stops the trace."""
        flops = []
        seen = set()
        net = f"{out_port}[{index}]"
        total_inversions = 0
        while True:
            (kind, *rest), inversions = self.source(net, through_scan_muxes=True)
            total_inversions += inversions
            if kind == "port":
                if rest[0] != f"{in_port}[{index}]":
                    return flops[::-1], f"starts at {rest[0]}, not at {in_port}[{index}]"
                break
            if kind != "cell":
                place = f"SCD of {flops[-1].name}" if flops else f"{out_port}[{index}]"
                return flops[::-1], f"{place} is driven by {describe(kind, rest)}"
            instance, pin = rest
            if instance not in self.scan_flop_set or pin not in ("Q", "Q_N"):
                place = f"SCD of {flops[-1].name}" if flops else f"{out_port}[{index}]"
                return flops[::-1], f"{place} is driven by pin {pin} of {instance.cell} {instance.name}"
            if instance in seen:
                return flops[::-1], f"the chain runs in a loop through {instance.name}"
            seen.add(instance)
            flops.append(instance)
            total_inversions += pin == "Q_N"
            if "SCD" not in instance.pins:
                return flops[::-1], f"SCD of {instance.name} is open"
            net = instance.pins["SCD"].net
        if total_inversions % 2:
            return flops[::-1], "inverts the shifted data"
        return flops[::-1], None


def describe(kind, rest):
    if kind == "cell":
        return f"pin {rest[1]} of {rest[0].cell} {rest[0].name}"
    if kind == "tie":
        return f"the tie cell {rest[0].cell} {rest[0].name}"
    if kind == "constant":
        return f"a constant {rest[0]}"
    if kind == "expression":
        return f"the expression {' '.join(map(str, rest[0]))}"
    return f"{kind} net {rest[0]}"


def parse_domains(values):
    domains = {}
    for value in values:
        clock, _, chains = value.partition(":")
        first, _, last = chains.partition("-")
        domains[clock] = list(range(int(first), int(last or first) + 1))
    return domains


def plain(name):
    return name[1:] if name.startswith("\\") else name


# spare flops spliced into the chains by a metal change
# The list is the change's patch file, whose splice lines name them and whose pin lines are passed
# over, or a plain list of INSTANCE CHAIN lines. Names are written without escapes.
def read_spliced(path):
    spliced = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or (words[0] == "pin" and len(words) == 4):
            continue
        if words[0] == "splice":
            words = words[1:]
        if len(words) != 2 or not words[1].isdigit():
            raise NetlistError(f"{path}:{number}: not 'splice INSTANCE CHAIN', 'pin INSTANCE PIN NET' "
                               f"or 'INSTANCE CHAIN': {line.strip()}")
        name, chain = plain(words[0]), int(words[1])
        if name in spliced:
            raise NetlistError(f"{path}:{number}: {name} is listed twice")
        spliced[name] = chain
    if not spliced:
        raise NetlistError(f"{path}: no spliced flop listed")
    return spliced


def expect(arguments):
    design = Design(read_netlist(arguments.netlist, arguments.top), read_cells(arguments.models))
    domains = parse_domains(arguments.domain)
    chain_count = sum(len(chains) for chains in domains.values())
    faults = []

    # spliced spares: each a spare scan flop, on a chain of the domains given
    listed = {}
    if arguments.spliced:
        by_name = {plain(flop.name): flop for flop in design.scan_flops}
        indices = {index for chains in domains.values() for index in chains}
        for name, index in read_spliced(arguments.spliced).items():
            flop = by_name.get(name)
            if flop is None:
                faults.append(f"spliced {name}: no scan flop of that name")
            elif flop not in design.spare_flop_set:
                faults.append(f"spliced {name}: not a spare flop")
            elif index not in indices:
                faults.append(f"spliced {name}: chain {index} is not a chain of the domains given")
            else:
                listed[flop] = index

    # flops by clock domain; the spare flops are counted apart, as they belong on no chain, but for
    # those listed as spliced
    clock = {flop: design.clock_of(flop) for flop in design.scan_flops}
    domain_flops = {name: 0 for name in domains}
    for flop in design.scan_flops:
        if flop in design.spare_flop_set and flop not in listed:
            continue
        if clock[flop] in domain_flops:
            domain_flops[clock[flop]] += 1
        else:
            faults.append(f"scan flop {flop.name} is clocked from {clock[flop]}")
    plain_flops = [flop.name for flop in design.flops if flop not in design.scan_flop_set]
    if plain_flops:
        faults.append(f"flops without scan: {len(plain_flops)}, {', '.join(plain_flops[:3])} among them")

    # chains
    chains = []
    owner = {}
    for clock_name, indices in domains.items():
        for index in indices:
            flops, fault = design.trace_chain(index, arguments.scan_in, arguments.scan_out)
            if fault:
                faults.append(f"chain {index}: {fault}")
            foreign = [flop.name for flop in flops if clock[flop] != clock_name]
            if foreign:
                faults.append(f"chain {index}: flops not clocked from {clock_name}: {len(foreign)}, "
                              f"{', '.join(foreign[:3])} among them")
            spares = [flop.name for flop in flops if flop in design.spare_flop_set and flop not in listed]
            if spares:
                faults.append(f"chain {index}: spare flops on the chain: {len(spares)}, "
                              f"{', '.join(spares[:3])} among them")
            for position, flop in enumerate(flops):
                if flop not in listed:
                    continue
                if listed[flop] != index:
                    faults.append(f"chain {index}: spliced spare {flop.name} is listed for chain {listed[flop]}")
                neighbours = flops[max(position - 1, 0):position] + flops[position + 1:position + 2]
                if len(neighbours) < 2 or any(other in design.spare_flop_set for other in neighbours):
                    faults.append(f"chain {index}: spliced spare {flop.name} does not sit between two flops "
                                  f"of the chain")
            for flop in flops:
                if flop in owner:
                    faults.append(f"{flop.name} is on chains {owner[flop]} and {index}")
                owner[flop] = index
            chains.append({"index": index, "clock": clock_name, "traced": None if fault else len(flops),
                           "first": flops[0].name if flops else None, "last": flops[-1].name if flops else None})
    for flop, index in listed.items():
        if flop not in owner:
            faults.append(f"spliced {flop.name}: not on chain {index}, nor on any other")
    unchained = [flop.name for flop in design.scan_flops if flop not in owner and flop not in design.spare_flop_set]
    if unchained:
        faults.append(f"scan flops on no chain: {len(unchained)}, {', '.join(unchained[:3])} among them")
    spares_off_chain = [flop.name for flop in design.spare_flops if flop not in owner]
    width = design.netlist.ports.get(arguments.scan_out, (None, None))[1]
    if width is None or len(width) != chain_count:
        faults.append(f"{arguments.scan_out} is not a port of {chain_count} bits")

    expected = {
        "netlist": arguments.source or arguments.netlist,
        "sha256": hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest(),
        "flops": len(design.flops),
        "scan_flops": len(design.scan_flops),
        "spare_flops": len(design.spare_flops),
        "spare_flops_off_chain": len(spares_off_chain),
        "spliced": [{"name": flop.name, "chain": index, "on_chain": owner.get(flop)}
                    for flop, index in listed.items()],
        "domain_flops": domain_flops,
        "chains": sorted(chains, key=lambda chain: chain["index"]),
        "faults": faults,
        "max_length": len(design.scan_flops),
    }
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "expected.json").write_text(json.dumps(expected, indent=1) + "\n")
    (out / "plusargs.f").write_text(f"+max_length={len(design.scan_flops)} +seed={arguments.seed}\n")
    chained = len(design.scan_flops) - len(design.spare_flops) + len(listed)
    print(f"traced {len(chains)} chains over {chained} scan flops "
          f"({', '.join(f'{name} {count}' for name, count in domain_flops.items())}), "
          f"{len(faults)} structural faults")
    if arguments.spliced:
        print(spliced_line(expected["spliced"]))
    print(f"spare flops on no chain: {len(spares_off_chain)}")
    return 0


def spliced_line(spliced):
    found = [entry for entry in spliced if entry["on_chain"] == entry["chain"]]
    return (f"spliced spare flops on their chains: {len(found)} of {len(spliced)} listed"
            + "".join(f", {entry['name']} on {entry['chain']}" for entry in found))


# judgement of the simulation
HEADER_LINE = re.compile(r"SCAN shift of \d+ cycles: \d+ of flush, \d+ of pattern, latencies searched up to (\d+)")
LENGTH_LINE = re.compile(r"SCAN chain (\d+) length (\d+), (\d+) bits compared, (\d+) of them pseudo-random")
KNOWN_LINES = [
    HEADER_LINE,
    LENGTH_LINE,
    re.compile(r"SCAN chain (\d+) length none: .*"),
    re.compile(r"SCAN chain (\d+) scan_out unknown in (\d+) cycles after the flush"),
    re.compile(r"SCAN SHIFT (PASS|FAIL.*)"),
]


def judge(arguments):
    folder = Path(arguments.dir)
    expected = json.loads((folder / "expected.json").read_text())
    log = (folder / "shift.log").read_text().splitlines()
    faults = [f"netlist: {fault}" for fault in expected["faults"]]

    # simulation log
    exits = [line for line in log if re.fullmatch(r"simulator exit \d+", line)]
    if exits != ["simulator exit 0"]:
        faults.append(f"simulation: {exits[-1] if exits else 'no exit status in the log'}")
    measured = {}
    verdicts = []
    for line in log:
        if not line.startswith("SCAN"):
            continue
        if not any(pattern.fullmatch(line) for pattern in KNOWN_LINES):
            faults.append(f"simulation: unread line '{line}'")
            continue
        header = HEADER_LINE.fullmatch(line)
        length = LENGTH_LINE.fullmatch(line)
        if line.startswith("SCAN SHIFT"):
            verdicts.append(line)
        elif header and int(header.group(1)) != expected["max_length"]:
            faults.append(f"simulation: latencies searched up to {header.group(1)}, not {expected['max_length']}")
        elif length:
            index, flops, _, pseudo_random = map(int, length.groups())
            measured[index] = flops
            if pseudo_random < 2 * flops:
                faults.append(f"simulation: chain {index} compared {pseudo_random} pseudo-random bits, "
                              f"fewer than two lengths")
        elif not header:
            faults.append(f"simulation: {line[5:]}")
    if verdicts != ["SCAN SHIFT PASS"]:
        faults.append(f"simulation: verdict {verdicts or 'missing'}")

    # lengths against the netlist
    print(f"{'chain':>5}  {'clock':<6} {'measured':>8}  {'traced':>6}")
    by_clock = {}
    for chain in expected["chains"]:
        index = chain["index"]
        length = measured.get(index)
        print(f"{index:>5}  {chain['clock']:<6} {length if length is not None else '-':>8}  "
              f"{chain['traced'] if chain['traced'] is not None else '-':>6}")
        if length is None:
            faults.append(f"chain {index}: no length measured")
            continue
        if chain["traced"] is not None and length != chain["traced"]:
            faults.append(f"chain {index}: {length} flops measured, {chain['traced']} traced in the netlist")
        by_clock.setdefault(chain["clock"], []).append(length)
    for clock, lengths in by_clock.items():
        if len(lengths) < sum(chain["clock"] == clock for chain in expected["chains"]):
            continue
        count = expected["domain_flops"][clock]
        if sum(lengths) != count:
            faults.append(f"{clock} chains hold {sum(lengths)} flops, the netlist has {count} clocked from {clock}")
        if max(lengths) - min(lengths) > 1:
            faults.append(f"{clock} chains differ by {max(lengths) - min(lengths)} flops, more than one")

    if expected["spliced"]:
        print(spliced_line(expected["spliced"]))
    print(f"spare flops on no chain: {expected['spare_flops_off_chain']}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"scan shift of {expected['netlist']}: {'FAIL' if faults else 'PASS'}"
          + (f", {len(faults)} faults" if faults else ""))
    return 1 if faults else 0


# faults planted in a copy of a netlist, to see the check fail, and a spare flop spliced into a chain
def doctor(arguments):
    design = Design(read_netlist(arguments.netlist, arguments.top), read_cells(arguments.models))
    flops, fault = design.trace_chain(arguments.chain, arguments.scan_in, arguments.scan_out)
    if fault or len(flops) < arguments.position + 2:
        raise NetlistError(f"chain {arguments.chain} has no flops {arguments.position} and {arguments.position + 1}")
    first, second = flops[arguments.position], flops[arguments.position + 1]
    text = design.netlist.text
    edits = []
    if arguments.fault == "swap":
        # The two flops trade scan inputs: the first then loops on itself and the second skips it.
        one, two = first.pins["SCD"], second.pins["SCD"]
        edits = [(one, text[two.start:two.end]), (two, text[one.start:one.end])]
    elif arguments.fault == "tie-low":
        edits = [(second.pins["SCD"], "1'b0")]
    else:
        # The spare takes the second flop's scan input and drives it from its Q, on a new net.
        if not arguments.spare:
            raise NetlistError("a splice needs --spare")
        spare = next((flop for flop in design.spare_flops if plain(flop.name) == arguments.spare), None)
        if spare is None:
            raise NetlistError(f"no spare flop {arguments.spare}")
        if "Q" in spare.pins or "SCD" not in spare.pins:
            raise NetlistError(f"{arguments.spare}: Q connected or SCD open already")
        net = arguments.net
        edits = [(spare.pins["SCD"], text[second.pins["SCD"].start:second.pins["SCD"].end]),
                 (second.pins["SCD"], net),
                 (Connection(None, spare.open_pins["Q"], spare.open_pins["Q"]), net) if "Q" in spare.open_pins
                 else (Connection(None, spare.body_start, spare.body_start), f".Q({net}), "),
                 (Connection(None, design.netlist.header_end, design.netlist.header_end), f"\n wire {net};")]
    for connection, replacement in sorted(edits, key=lambda edit: -edit[0].start):
        text = text[:connection.start] + replacement + text[connection.end:]
    Path(arguments.out).write_text(text)
    if arguments.fault == "swap":
        print(f"swap: SCD of {first.name} and {second.name}")
    elif arguments.fault == "tie-low":
        print(f"tie-low: SCD of {second.name}")
    else:
        print(f"splice: {arguments.spare} between {first.name} and {second.name} of chain {arguments.chain}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("expect", "doctor"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--models", nargs="+", required=True, help="simulation models of every cell")
        command.add_argument("--top", default="jura_dsp")
        command.add_argument("--scan-in", default="scan_in")
        command.add_argument("--scan-out", default="scan_out")
        command.add_argument("--out", required=True)
    commands.choices["expect"].add_argument("--domain", action="append", required=True,
                                            help="CLOCK:FIRST-LAST, the chains of one clock domain")
    commands.choices["expect"].add_argument("--seed", type=int, default=1)
    commands.choices["expect"].add_argument("--source", help="the netlist's own path, where --netlist is a copy")
    commands.choices["expect"].add_argument("--spliced", help="spare flops spliced into the chains: the metal "
                                            "change's patch file (its splice lines) or INSTANCE CHAIN lines")
    commands.choices["doctor"].add_argument("--fault", choices=("swap", "tie-low", "splice"), required=True)
    commands.choices["doctor"].add_argument("--spare", help="the spare flop that a splice takes")
    commands.choices["doctor"].add_argument("--net", default="scan_splice_q", help="the new net of a splice")
    commands.choices["doctor"].add_argument("--chain", type=int, default=2)
    commands.choices["doctor"].add_argument("--position", type=int, default=300)
    commands.add_parser("judge").add_argument("--dir", required=True)
    arguments = parser.parse_args()
    try:
        return {"expect": expect, "judge": judge, "doctor": doctor}[arguments.command](arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
