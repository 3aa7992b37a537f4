#!/usr/bin/env python3
"""Spare-cell check of a placed or routed layout (release 2.1 spare-cell islands).

Reads the layout's DEF, the technology, cell and macro LEF files and the spare targets table, and
checks, following the release 2.1 spare-cell conventions (names, kinds, connections, targets):

1. islands: every spare island and cell is present (against the flow's spare map with --map), and
   each island holds a clock gate, spare flops and tie cells;
2. spare inputs: logic and buffer inputs on a tie of their island; flop D and SCD and clock-gate
   GATE on a tie-low; flop CLK on its island gate; flop RESET_B on the reset tree of its domain;
   SCE on the scan-enable tree; clock-gate CLK on the clock tree of its domain;
3. spare outputs: no load on a logic, buffer or flop output; a gate drives only its island's flops;
   a spare tie drives only spare pins, at most 8;
4. inventory: every register of each target group sees the row's spare inventory within the row's
   distance (Manhattan distance between cell centres); registers in a capture channel between two
   macros (each widened by its halo) are reported apart with the distance at which their inventory would be met.

Release 3.0 adds options, and without them the check is that of releases 2.1 and 2.2:

* --exempt: only the channel registers whose names match stay apart, the others are held to the table
  and listed by unit;
* --version-pair-max: each version pair's two cells within the given distance;
* --version-beside with --version-beside-max: each pair within the given distance of the hclk-side
  register that its ID bit is read from;
* --regions: every island clock gate behind a regional gate spare_region<k>_cg (through the tree's
  buffers), whose GATE is on its region's tie-low with the tie-high within 10 um of both, whose CLK is on
  the clk or hclk tree through no spare, and which serves at least one island of its clock.

Anything that cannot be read (a missing file, an unparsed DEF, LEF, map or targets line, an unknown
master, an empty group) is a failure, never a skip. Exit status 0 only on PASS.
"""

import argparse
import fnmatch
import math
import re
import statistics
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

MAP_HEADER = ["island", "clock", "x_um", "y_um", "cells"]
TARGET_COLUMNS = ["group", "registers", "distance_um", "logic", "inverter", "inversion", "buffer",
                  "flop", "clock"]
KINDS = ("logic", "inverter", "inversion", "buffer", "flop")
TIE_LIMIT = 8
CHANNEL_GAP_UM = 140.0
# Each macro's x extent is widened by its halo (the flow's MACRO_PLACE_HALO), so that the
# channel also spans the gap between two macro columns, which their halos fill.
CHANNEL_HALO_UM = 15.0
ISLAND_NAME = re.compile(r"^([sh])\d{2,}$")
# release 3.0: a regional clock gate feeds the island gates of its region (--regions)
REGION_NAME = re.compile(r"^region\d+$")
REGION_TIE_PAIR_UM = 10.0
ISLAND_CLOCK = {"s": "clk", "h": "hclk"}
HCLK_RESET_PORT = "hresetn"
SCAN_ENABLE_PORT = "scan_en"
CORE_CLOCK_PORT = "clk"

# the version field: a tie-high and a tie-low for each of ID bits 15:8, bit k of the version on one of them
VERSION_CELL = re.compile(r"^u_ahb\.u_version\.g_bit\[(\d+)\]\.u_(high|low)$")
VERSION_BITS = 8
VERSION_MASTER = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}
NEW_NET_PREFIX = "eco2_"

TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
TIE_LOW = "sg13g2_tielo"
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SPARE_CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
SPARE_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER_USABLE = re.compile(r"^sg13g2_(inv|nand2|nor2|nand2b|nor2b)_\d+$")
INVERSION = re.compile(r"^sg13g2_(inv|nand2b|nor2b)_\d+$")
# cells a tree is traced through: buffers (delay cells included), inverters, clock gates
TRACE_BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
TRACE_INVERTER = re.compile(r"^sg13g2_inv_\d+$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    """An input that cannot be read: the check fails."""


# ----------------------------------------------------------------------------------------- LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = None
        self.size = None
        self.pins = {}  # name -> [direction, use]


LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')
LEF_OPENERS = {
    None: {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS",
           "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "NOISETABLE", "CORRECTIONTABLE"},
    "MACRO": {"PIN", "OBS"},
    "PIN": {"PORT"},
    "NONDEFAULTRULE": {"LAYER", "VIA", "SPACING"},
}
LEF_UNNAMED = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "OBS", "PORT"}
LEF_NAME_OPTIONS = {"GENERATE", "DEFAULT"}


def read_lef(paths):
    macros = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise InputError(f"LEF file {path} not found")
        text = path.read_text()
        toks = [(m.group(0), m.start()) for m in LEF_TOKEN.finditer(text)
                if not m.group(0).startswith("#")]

        def fail(message, offset):
            line = text.count("\n", 0, offset) + 1
            raise InputError(f"{path}:{line}: unparsed LEF: {message}")

        stack = []  # (keyword, name, object)
        i = 0
        ended = False
        while i < len(toks):
            word, offset = toks[i]
            key = word.upper()
            if ended:
                fail(f"'{word}' after END LIBRARY", offset)
            context = stack[-1][0] if stack else None
            if key == "END":
                arg = toks[i + 1][0] if i + 1 < len(toks) else None
                if not stack:
                    if arg is not None and arg.upper() == "LIBRARY":
                        ended = True
                        i += 2
                        continue
                    fail("END outside a block", offset)
                keyword, name, _ = stack.pop()
                if keyword in ("PORT", "OBS"):
                    i += 1
                elif name is None:
                    if arg is None or arg.upper() != keyword:
                        fail(f"END {arg} closes {keyword}", offset)
                    i += 2
                else:
                    if arg != name:
                        fail(f"END {arg} closes {keyword} {name}", offset)
                    i += 2
                continue
            if key in LEF_OPENERS.get(context, ()):
                j = i + 1
                name = None
                if key not in LEF_UNNAMED:
                    if j >= len(toks):
                        fail(f"{word} without a name", offset)
                    name = toks[j][0]
                    j += 1
                    while j < len(toks) and toks[j][0].upper() in LEF_NAME_OPTIONS:
                        j += 1
                if j < len(toks) and toks[j][0] != ";":
                    obj = None
                    if key == "MACRO":
                        if name in macros:
                            fail(f"MACRO {name} defined twice", offset)
                        obj = macros[name] = Macro(name)
                    elif key == "PIN":
                        obj = stack[-1][2].pins[name] = [None, "SIGNAL"]
                    stack.append((key, name, obj))
                    i = j
                    continue
            # a statement: tokens up to ';'
            j = i
            while j < len(toks) and toks[j][0] != ";":
                j += 1
            if j >= len(toks):
                fail(f"statement '{word}' not ended by ';'", offset)
            statement = [t for t, _ in toks[i:j]]
            i = j + 1
            if context == "MACRO":
                macro = stack[-1][2]
                if key == "CLASS":
                    macro.cls = statement[1].upper() if len(statement) > 1 else None
                elif key == "SIZE":
                    if len(statement) != 4 or statement[2].upper() != "BY":
                        fail("SIZE w BY h expected", offset)
                    try:
                        macro.size = (float(statement[1]), float(statement[3]))
                    except ValueError:
                        fail("SIZE w BY h expected", offset)
            elif context == "PIN":
                pin = stack[-1][2]
                if key == "DIRECTION":
                    pin[0] = statement[1].upper() if len(statement) > 1 else None
                elif key == "USE":
                    pin[1] = statement[1].upper() if len(statement) > 1 else None
        if stack:
            fail(f"{stack[-1][0]} {stack[-1][1] or ''} not closed", len(text))
    for macro in macros.values():
        if macro.size is None:
            raise InputError(f"LEF macro {macro.name} has no SIZE")
    return macros


# ----------------------------------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.dbu = None
        self.comps = {}     # name -> [master, x, y, orient] (x, y None when unplaced)
        self.ports = {}     # port name -> [net, direction]
        self.nets = {}      # net name -> list of (instance or None for a port, pin)
        self.pin_net = {}   # (instance or None, pin) -> net
        self.scan_tokens = set()


HEADER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                     "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
COUNTED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "COMPONENTS",
                    "PINS", "NETS", "COMPONENTMASKSHIFT"}
NET_ONE_ARG = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
               "FREQUENCY", "SHIELDNET", "XTALK"}
NET_ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTING_CHARACTERS = ("abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_"
                      " \t\r\n()*.-[]\\$/").encode()
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED",
                "FIXED", "COVER", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR", "MUSTJOIN",
                "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                "ANTENNAPINMAXCUTCAR"}


def def_statements(text):
    """(offset, text) of each statement, without its ';'; END lines come as their own statement."""
    pos = 0
    size = len(text)
    while True:
        while pos < size and text[pos] in " \t\r\n":
            pos += 1
        if pos >= size:
            return
        if text[pos] == "#":
            end = text.find("\n", pos)
            pos = size if end < 0 else end + 1
            continue
        if text.startswith("END", pos) and (pos + 3 >= size or text[pos + 3] in " \t\r\n"):
            end = text.find("\n", pos)
            end = size if end < 0 else end
            yield pos, text[pos:end]
            pos = end
            continue
        semi = text.find(";", pos)
        if semi < 0:
            yield pos, None
            return
        yield pos, text[pos:semi]
        pos = semi + 1


def excerpt(text, size=100):
    """The start of a statement on one line, for a message."""
    words = " ".join(text[:size * 2].split())
    return words if len(words) <= size else words[:size] + " ..."


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"DEF file {path} not found")
    text = path.read_text()
    design = Design()

    def fail(offset, message):
        line = text.count("\n", 0, offset) + 1
        raise InputError(f"{path}:{line}: unparsed DEF: {message}")

    section = None
    declared = 0
    found = 0
    ended = False
    for offset, statement in def_statements(text):
        if statement is None:
            fail(offset, "statement not ended by ';'")
        if ended:
            fail(offset, "text after END DESIGN")
        if statement.count('"') % 2:
            fail(offset, "unbalanced quote")
        if statement.startswith("END"):
            words = statement.split()
            if len(words) != 2:
                fail(offset, f"'{excerpt(statement)}'")
            if words[1] == "DESIGN" and section is None:
                ended = True
                continue
            if words[1] != section:
                fail(offset, f"END {words[1]} inside {section or 'the header'}")
            if section in COUNTED_SECTIONS and found != declared:
                fail(offset, f"{section} declares {declared} items but holds {found}")
            section = None
            continue
        if section is None:
            words = statement.split()
            key = words[0]
            if key in COUNTED_SECTIONS:
                if len(words) != 2 or not words[1].isdigit():
                    fail(offset, f"'{excerpt(statement)}'")
                section, declared, found = key, int(words[1]), 0
            elif key == "PROPERTYDEFINITIONS":
                # no count and no ';' on the opening line: its first definition follows it
                section, declared, found = key, 0, 0
                rest = statement.strip()[len(key):].strip()
                if rest and not rest.split()[0] in ("DESIGN", "COMPONENT", "NET", "SPECIALNET",
                                                      "GROUP", "ROW", "COMPONENTPIN",
                                                      "REGION", "NONDEFAULTRULE"):
                    fail(offset, f"'{rest[:60]}'")
            elif key in HEADER_STATEMENTS:
                if key == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                        fail(offset, f"'{excerpt(statement)}'")
                    design.dbu = int(words[3])
            else:
                fail(offset, f"'{excerpt(statement)}'")
            continue
        found += 1
        if section == "PROPERTYDEFINITIONS":
            continue
        body = statement.lstrip()
        if not body.startswith("- ") and not body.startswith("-\t") and not body.startswith("-\n"):
            fail(offset, f"item of {section} does not start with '-': '{excerpt(body)}'")
        try:
            if section == "COMPONENTS":
                parse_component(design, body)
            elif section == "NETS":
                parse_net(design, body)
            elif section == "PINS":
                parse_pin(design, body)
            elif section == "SCANCHAINS":
                design.scan_tokens.update(body.split())
        except (IndexError, ValueError, InputError) as error:
            fail(offset, f"{section} item '{excerpt(body)}': {error}")
    if section is not None:
        fail(len(text), f"{section} not closed by END {section}")
    if not ended:
        fail(len(text), "no END DESIGN")
    if design.dbu is None:
        fail(0, "no UNITS DISTANCE MICRONS")
    for port, (net, _) in design.ports.items():
        if net is None:
            raise InputError(f"{path}: unparsed DEF: port {port} has no NET")
    return design


def parse_component(design, body):
    toks = body.split()
    name, master = toks[1], toks[2]
    if name in design.comps:
        raise InputError(f"component {name} twice")
    entry = [master, None, None, None]
    i = 3
    while i < len(toks):
        if toks[i] != "+":
            raise InputError(f"unexpected '{toks[i]}'")
        key = toks[i + 1]
        i += 2
        if key in ("PLACED", "FIXED", "COVER"):
            if toks[i] != "(" or toks[i + 3] != ")" or toks[i + 4] not in ORIENTS:
                raise InputError("placement ( x y ) orient expected")
            entry[1:] = [int(toks[i + 1]), int(toks[i + 2]), toks[i + 4]]
            i += 5
        elif key == "UNPLACED":
            pass
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            i += 1
        elif key == "HALO":
            i += 5 if toks[i] == "SOFT" else 4
        elif key == "ROUTEHALO":
            i += 3
        elif key in ("PROPERTY", "GENERATE"):
            while i < len(toks) and toks[i] != "+":
                i += 1
        else:
            raise InputError(f"unknown keyword + {key}")
    if i != len(toks):
        raise InputError("truncated item")
    design.comps[name] = entry


def plus_segments(body):
    """The statement split at its '+' keywords (a '+' between white space)."""
    segments = []
    start = 0
    pos = body.find("+")
    while pos >= 0:
        if (pos == 0 or body[pos - 1] in " \t\r\n") and (
                pos + 1 < len(body) and body[pos + 1] in " \t\r\n"):
            segments.append(body[start:pos])
            start = pos + 1
        pos = body.find("+", pos + 1)
    segments.append(body[start:])
    return segments


def parse_net(design, body):
    segments = plus_segments(body)
    head = segments[0]
    keywords = []
    for segment in segments[1:]:
        words = segment.split(None, 1)
        if not words:
            raise InputError("empty '+' keyword")
        if words[0] == "SYNTHESIZED" and not keywords:
            head += " + " + segment
        else:
            keywords.append(words)
    toks = head.split()
    name = toks[1]
    if name in design.nets:
        raise InputError(f"net {name} twice")
    conns = []
    i = 2
    while i < len(toks):
        if toks[i] != "(":
            raise InputError(f"unexpected '{toks[i]}'")
        inst, pin = toks[i + 1], toks[i + 2]
        i += 3
        if toks[i] == "+" and toks[i + 1] == "SYNTHESIZED":
            i += 2
        if toks[i] != ")":
            raise InputError(f"connection ( {inst} {pin} ... not closed")
        i += 1
        if inst == "*":
            raise InputError("wildcard connection ( * pin ) in a signal net")
        conns.append((None if inst == "PIN" else inst, pin))
    for words in keywords:
        if words[0] in NET_ROUTING:
            # the wiring itself is not used; it may hold only layer and via names, numbers,
            # '*', brackets and the keywords NEW, RECT, MASK, VIRTUAL, TAPER, TAPERRULE, STYLE
            if len(words) > 1 and words[1].encode().translate(None, ROUTING_CHARACTERS):
                raise InputError(f"unexpected text in + {words[0]}")
        else:
            parse_net_keywords(["+"] + " ".join(words).split())
    design.nets[name] = conns
    for conn in conns:
        if conn in design.pin_net:
            raise InputError(f"pin {conn[0] or 'PIN'} {conn[1]} on two nets")
        design.pin_net[conn] = name


def parse_net_keywords(toks):
    i = 0
    while i < len(toks):
        if toks[i] != "+":
            raise InputError(f"unexpected '{toks[i]}'")
        key = toks[i + 1]
        i += 2
        if key in NET_ONE_ARG:
            toks[i]  # noqa: B018 - the argument must be there
            i += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            while i < len(toks) and toks[i] != "+":
                i += 1
        else:
            raise InputError(f"unknown keyword + {key}")


def parse_pin(design, body):
    toks = body.split()
    name = toks[1]
    entry = design.ports.setdefault(name, [None, None])
    i = 2
    while i < len(toks):
        if toks[i] != "+":
            raise InputError(f"unexpected '{toks[i]}'")
        key = toks[i + 1]
        if key not in PIN_KEYWORDS:
            raise InputError(f"unknown keyword + {key}")
        j = i + 2
        while j < len(toks) and toks[j] != "+":
            j += 1
        if key == "NET":
            entry[0] = toks[i + 2]
        elif key == "DIRECTION":
            entry[1] = toks[i + 2]
        i = j


# ----------------------------------------------------------------------------------------- inputs
def read_targets(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"targets file {path} not found")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != len(TARGET_COLUMNS):
            raise InputError(f"{path}:{number}: unparsed targets line (expected "
                             f"{len(TARGET_COLUMNS)} columns: {' '.join(TARGET_COLUMNS)})")
        try:
            row = {"group": words[0], "registers": words[1], "distance_um": float(words[2]),
                   "clock": words[8]}
            for column, word in zip(TARGET_COLUMNS[3:8], words[3:8]):
                row[column] = int(word)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed targets line (a number expected)")
        if row["distance_um"] <= 0 or min(row[k] for k in KINDS) < 0:
            raise InputError(f"{path}:{number}: distance must be positive, counts not negative")
        rows.append(row)
    if not rows:
        raise InputError(f"{path}: no target rows")
    return rows


def read_map(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"spare map {path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != MAP_HEADER:
        raise InputError(f"{path}:1: spare map header is not '{chr(9).join(MAP_HEADER)}'")
    islands = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(MAP_HEADER):
            raise InputError(f"{path}:{number}: unparsed spare map line ({len(fields)} fields)")
        island, clock, x_um, y_um, cells = fields
        try:
            float(x_um), float(y_um)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed spare map line (x_um, y_um)")
        members = {}
        for item in cells.split():
            if item.count(":") != 1 or not all(item.split(":")):
                raise InputError(f"{path}:{number}: unparsed spare map cell '{item}'")
            name, master = item.split(":")
            members[name] = master
        if island in islands:
            raise InputError(f"{path}:{number}: island {island} twice")
        if not members:
            raise InputError(f"{path}:{number}: island {island} without cells")
        islands[island] = (clock, members)
    if not islands:
        raise InputError(f"{path}: no islands")
    return islands


class Patch:
    def __init__(self, path):
        self.path = path
        self.pins = []      # (line, instance, pin, net or None for open), names without escapes
        self.splices = {}   # instance -> chain


def read_patch(path):
    """A metal change: 'pin INSTANCE PIN NET' (NET '-' for open) and 'splice INSTANCE CHAIN' lines."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"patch file {path} not found")
    patch = Patch(path)
    named = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "pin" and len(words) == 4:
            key = (plain(words[1]), words[2])
            if key in named:
                raise InputError(f"{path}:{number}: {key[0]}/{key[1]} is named again (first on line "
                                 f"{named[key]})")
            named[key] = number
            patch.pins.append((number, key[0], key[1], None if words[3] == "-" else plain(words[3])))
        elif words[0] == "splice" and len(words) == 3 and words[2].isdigit():
            if plain(words[1]) in patch.splices:
                raise InputError(f"{path}:{number}: {words[1]} is spliced twice")
            patch.splices[plain(words[1])] = int(words[2])
        else:
            raise InputError(f"{path}:{number}: unparsed patch line (not 'pin INSTANCE PIN NET' or "
                             f"'splice INSTANCE CHAIN'): {line.strip()}")
    if not patch.pins:
        raise InputError(f"{path}: the patch changes no pin")
    return patch


# ----------------------------------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.dbu = design.dbu

    def master(self, inst):
        return self.design.comps[inst][0]

    def direction(self, conn):
        inst, pin = conn
        if inst is None:
            entry = self.design.ports.get(pin)
            if entry is None:
                return None
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(entry[1], entry[1])
        comp = self.design.comps.get(inst)
        if comp is None:
            return None
        macro = self.macros.get(comp[0])
        info = macro.pins.get(pin) if macro else None
        return info[0] if info else None

    def drivers(self, net):
        return [c for c in self.design.nets.get(net, ()) if self.direction(c) in ("OUTPUT", "INOUT")]

    def trace(self, conn, through, path=None):
        """Root of the tree feeding an input pin: ('port', name, parity), ('cell', inst, pin,
        parity) or ('none', reason, parity), through the cell classes in `through`; the cells
        passed are appended to `path` if given."""
        parity = 0
        seen = set()
        net = self.design.pin_net.get(conn)
        while True:
            if net is None:
                return ("none", "unconnected", parity)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return ("none", f"net {net} has {len(drivers)} drivers", parity)
            inst, pin = drivers[0]
            if inst is None:
                return ("port", pin, parity)
            master = self.master(inst)
            step = None
            if "buf" in through and TRACE_BUFFER.match(master):
                step = "A"
            elif "inv" in through and TRACE_INVERTER.match(master):
                step = "A"
                parity ^= 1
            elif "gate" in through and CLOCK_GATE.match(master):
                step = "CLK"
            if step is None or inst in seen:
                return ("cell", inst, pin, parity)
            seen.add(inst)
            if path is not None:
                path.append(inst)
            net = self.design.pin_net.get((inst, step))

    def centre(self, inst):
        master, x, y, orient = self.design.comps[inst]
        width, height = self.macros[master].size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu + width / 2.0, y / self.dbu + height / 2.0)

    def outline(self, inst):
        master, x, y, orient = self.design.comps[inst]
        width, height = self.macros[master].size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x / self.dbu, y / self.dbu
        return (x0, y0, x0 + width, y0 + height)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    return re.split(r"[./]", plain(name), maxsplit=1)[0]


def describe_root(root):
    if root[0] == "port":
        text = f"port {root[1]}"
    elif root[0] == "cell":
        text = f"{plain(root[1])}/{root[2]}"
    else:
        text = root[1]
    return text + (" (inverted)" if root[-1] else "")


# ----------------------------------------------------------------------------------------- check
class Check:
    def __init__(self, netlist, targets, spare_map, patch=None, version=None, exempt=None,
                 version_pair_max=None, version_beside=None, version_beside_max=None, regions=False):
        self.n = netlist
        self.design = netlist.design
        self.targets = targets
        self.spare_map = spare_map
        self.patch = patch
        self.version = version
        # release 3.0 options; None or False keeps the behaviour of releases 2.1 and 2.2
        self.exempt = exempt
        self.version_pair_max = version_pair_max
        self.version_beside = version_beside
        self.version_beside_max = version_beside_max
        self.use_regions = regions
        self.region_of = {}  # island gate -> regional gate that clocks it (--regions)
        self.problems = []
        self.lines = []
        # pins that the patch names, as (DEF instance, pin), and the spares it takes
        self.patched_pins = set()
        self.taken = set()

    def problem(self, text):
        self.problems.append(text)

    def out(self, text=""):
        self.lines.append(text)

    # -------------------------------------------------------------- classification
    def classify(self):
        comps = self.design.comps
        for inst, (master, x, _, _) in comps.items():
            if master not in self.n.macros:
                self.problem(f"component {plain(inst)}: master {master} is in no LEF file")
        # every connection of a net names a component and a pin of its master, or a port
        unknown = []
        for net, conns in self.design.nets.items():
            for inst, pin in conns:
                if inst is None:
                    if pin not in self.design.ports:
                        unknown.append(f"net {net}: port {pin} is not in PINS")
                elif inst not in comps:
                    unknown.append(f"net {net}: component {plain(inst)} is not in COMPONENTS")
                elif comps[inst][0] in self.n.macros and pin not in self.n.macros[comps[inst][0]].pins:
                    unknown.append(f"net {net}: {plain(inst)} ({comps[inst][0]}) has no pin {pin}")
        for text in unknown[:10]:
            self.problem(text)
        if len(unknown) > 10:
            self.problem(f"{len(unknown) - 10} more connections to unknown components, pins or "
                         f"ports")
        self.spares = {}  # name -> island (or region, with --regions)
        for inst in comps:
            if inst.startswith("spare_"):
                words = inst.split("_")
                region = self.use_regions and len(words) >= 3 and REGION_NAME.match(words[1])
                if len(words) < 3 or not words[2] or not (ISLAND_NAME.match(words[1]) or region):
                    self.problem(f"spare {plain(inst)}: name is not spare_<island>_<role><k> "
                                 f"with island s<nn> or h<nn>"
                                 + (" or spare_region<k>_<role>" if self.use_regions else ""))
                    continue
                if comps[inst][0] not in self.n.macros:
                    continue
                if comps[inst][1] is None:
                    self.problem(f"spare {inst}: not placed")
                    continue
                self.spares[inst] = words[1]
        self.islands = defaultdict(list)
        self.regions = defaultdict(list)
        for inst, island in sorted(self.spares.items()):
            if REGION_NAME.match(island):
                self.regions[island].append(inst)
            else:
                self.islands[island].append(inst)
        self.kind = {}
        for inst in self.spares:
            master = comps[inst][0]
            if TIE.match(master):
                kind = "tie"
            elif CLOCK_GATE.match(master):
                kind = "gate"
            elif REGISTER.match(master):
                kind = "flop"
            elif BUFFER.match(master):
                kind = "buffer"
            else:
                kind = "logic"
                pins = self.n.macros[master].pins.values()
                if not any(d == "OUTPUT" and u == "SIGNAL" for d, u in pins):
                    self.problem(f"spare {inst}: master {master} has no signal output")
            self.kind[inst] = kind
        # functional registers and their clock roots
        self.registers = {}
        for inst, (master, x, _, _) in comps.items():
            if inst.startswith("spare_") or not REGISTER.match(master):
                continue
            if master not in self.n.macros:
                continue
            if x is None:
                self.problem(f"register {plain(inst)}: not placed")
                continue
            pin = "CLK" if "CLK" in self.n.macros[master].pins else (
                "GATE" if "GATE" in self.n.macros[master].pins else "GATE_N")
            root = self.n.trace((inst, pin), {"buf", "inv", "gate"})
            self.registers[inst] = root[1] if root[0] == "port" else None
        if self.use_regions:
            for island, members in self.islands.items():
                for gate in members:
                    if self.kind[gate] != "gate":
                        continue
                    root = self.n.trace((gate, "CLK"), {"buf", "inv"})
                    if (root[0] == "cell" and root[2] == "GCLK" and root[3] == 0
                            and root[1] in self.spares and REGION_NAME.match(self.spares[root[1]])
                            and self.kind[root[1]] == "gate"):
                        self.region_of[gate] = root[1]

    # -------------------------------------------------------------- check 1
    def check_islands(self):
        if not self.spares:
            self.problem("no spare islands in the DEF (no placed component named spare_<island>_...)")
        for island, members in sorted(self.islands.items()):
            kinds = Counter(self.kind[m] for m in members)
            masters = [self.n.master(m) for m in members]
            if not any(SPARE_CLOCK_GATE.match(m) for m in masters):
                self.problem(f"island {island}: no clock gate (sg13g2_slgcp)")
            if kinds["flop"] == 0:
                self.problem(f"island {island}: no spare flop")
            if kinds["tie"] == 0:
                self.problem(f"island {island}: no tie cell")
        if self.spare_map is None:
            return
        for island, (clock, members) in sorted(self.spare_map.items()):
            if island not in self.islands and island not in self.regions:
                self.problem(f"map island {island}: not in the DEF")
            letter = island[:1]
            if ISLAND_NAME.match(island) and clock != ISLAND_CLOCK[letter]:
                self.problem(f"map island {island}: clock {clock}, the island's domain is "
                             f"{ISLAND_CLOCK[letter]}")
            for name, master in sorted(members.items()):
                comp = self.design.comps.get(name)
                if comp is None:
                    self.problem(f"map island {island}: cell {name} ({master}) is not in the DEF")
                elif comp[0] != master:
                    self.problem(f"map island {island}: cell {name} is {comp[0]} in the DEF, "
                                 f"{master} in the map")
                elif name.split("_")[1:2] != [island]:
                    self.problem(f"map island {island}: cell {name} is named for another island")
        mapped = {name for _, members in self.spare_map.values() for name in members}
        for inst in sorted(i for i in self.design.comps if i.startswith("spare_")):
            if inst not in mapped:
                self.problem(f"spare {inst}: in the DEF, not in the spare map")

    # -------------------------------------------------------------- check 2 and 3
    def tie_driver(self, inst, pin, low_only):
        """Problem text if the pin is not on a net driven only by a spare tie of its island."""
        net = self.design.pin_net.get((inst, pin))
        if net is None:
            return "floating (on no net)"
        conns = self.design.nets[net]
        if any(i is None for i, _ in conns):
            return f"on net {net}, which has a port"
        drivers = self.n.drivers(net)
        if len(drivers) != 1:
            return f"on net {net} with {len(drivers)} drivers"
        driver = drivers[0][0]
        master = self.n.master(driver)
        wanted = TIE_LOW if low_only else "a tie"
        if not TIE.match(master) or (low_only and master != TIE_LOW):
            return f"on net {net} driven by {plain(driver)}/{drivers[0][1]} ({master}), not {wanted}"
        if driver not in self.spares:
            return f"on net {net} driven by {plain(driver)}, which is not a spare tie"
        if self.spares[driver] != self.spares[inst]:
            return f"on net {net} driven by {driver}, a tie of island {self.spares[driver]}"
        return None

    def gate_clock(self, gate):
        root = self.n.trace((gate, "CLK"), {"buf", "inv"})
        if (self.use_regions and root[0] == "cell" and root[2] == "GCLK" and root[3] == 0
                and self.spares.get(root[1], "").startswith("region")):
            # an island gate behind its regional gate: the regional gate's clock
            region_root = self.n.trace((root[1], "CLK"), {"buf", "inv"})
            return region_root[1] if region_root[0] == "port" else None, region_root
        return root[1] if root[0] == "port" else None, root

    def through_buffers(self, loads):
        """Loads of a net, with each tree buffer that is no spare replaced by its own loads."""
        result = []
        pending = list(loads)
        seen = set()
        while pending:
            inst, pin = pending.pop()
            if inst is not None and inst not in self.spares and inst not in seen \
                    and TRACE_BUFFER.match(self.n.master(inst)) and pin == "A":
                seen.add(inst)
                output = self.design.pin_net.get((inst, "X"))
                pending.extend(c for c in self.design.nets.get(output, ()) if c[0] != inst)
                continue
            result.append((inst, pin))
        return result

    def flop_gate(self, flop):
        """The spare clock gate of the flop's island that drives its CLK, or a problem text. With
        regions the tree builder may put buffers between the island's gate and its flops."""
        if self.use_regions:
            root = self.n.trace((flop, "CLK"), {"buf"})
            if root[0] == "cell" and root[2] == "GCLK" and root[3] == 0 and root[1] in self.spares \
                    and SPARE_CLOCK_GATE.match(self.n.master(root[1])) and self.spares[root[1]] == self.spares[flop]:
                return root[1], None
        net = self.design.pin_net.get((flop, "CLK"))
        if net is None:
            return None, "floating (on no net)"
        drivers = self.n.drivers(net)
        if len(drivers) != 1:
            return None, f"on net {net} with {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst is None:
            return None, f"on net {net} driven by port {pin}, not its island's clock gate"
        if not (inst in self.spares and SPARE_CLOCK_GATE.match(self.n.master(inst))
                and pin == "GCLK" and self.spares[inst] == self.spares[flop]):
            return None, (f"on net {net} driven by {plain(inst)}/{pin} ({self.n.master(inst)}), "
                          f"not a spare sg13g2_slgcp of island {self.spares[flop]}")
        return inst, None

    def check_connections(self):
        reset_roots = Counter()
        for inst, clock in self.registers.items():
            if clock == CORE_CLOCK_PORT and "RESET_B" in self.n.macros[self.n.master(inst)].pins:
                reset_roots[self.n.trace((inst, "RESET_B"), {"buf", "inv"})] += 1
        self.core_reset = None
        if reset_roots:
            self.core_reset = reset_roots.most_common(1)[0][0]
        elif self.spares:
            self.problem("no functional core-clock register with RESET_B: the core reset root "
                         "cannot be found")
        hclk_reset = ("port", HCLK_RESET_PORT, 0)
        if self.core_reset is not None:
            self.out(f"Core reset root: {describe_root(self.core_reset)} (RESET_B of "
                     f"{reset_roots[self.core_reset]} of {sum(reset_roots.values())} functional "
                     f"core-clock registers); hclk island reset root: port {HCLK_RESET_PORT}")
        self.flop_clock = {}
        for inst in sorted(self.spares):
            island = self.spares[inst]
            domain = ISLAND_CLOCK.get(island[0])
            region = bool(REGION_NAME.match(island))
            master = self.n.master(inst)
            kind = self.kind[inst]
            if kind == "flop" and not SPARE_FLOP.match(master):
                self.problem(f"spare {inst}: flop master {master}, not sg13g2_sdfrbpq")
            if kind == "gate" and not SPARE_CLOCK_GATE.match(master):
                self.problem(f"spare {inst}: clock gate master {master}, not sg13g2_slgcp")
            for pin, (direction, use) in sorted(self.n.macros[master].pins.items()):
                if use in ("POWER", "GROUND") or (inst, pin) in self.patched_pins:
                    continue
                where = f"spare {inst} ({master}) {pin}"
                if direction == "INPUT":
                    if kind in ("logic", "buffer"):
                        text = self.tie_driver(inst, pin, False)
                    elif kind == "flop" and pin in ("D", "SCD"):
                        text = self.tie_driver(inst, pin, True)
                    elif kind == "gate" and pin == "GATE":
                        text = self.tie_driver(inst, pin, True)
                    elif kind == "flop" and pin == "CLK":
                        gate, text = self.flop_gate(inst)
                        if gate is not None:
                            self.flop_clock[inst] = self.gate_clock(gate)[0]
                    elif kind in ("flop", "gate") and pin == "SCE":
                        # buffers, or inverters in pairs (the tree's repair uses both)
                        root = self.n.trace((inst, pin), {"buf", "inv"})
                        text = None if root == ("port", SCAN_ENABLE_PORT, 0) else (
                            f"traces to {describe_root(root)}, not the {SCAN_ENABLE_PORT} port "
                            f"through buffers")
                    elif kind == "flop" and pin == "RESET_B":
                        wanted = self.core_reset if island[0] == "s" else hclk_reset
                        root = self.n.trace((inst, pin), {"buf", "inv"})
                        if root[0] == "none" and root[1] == "unconnected":
                            text = "floating (on no net)"
                        elif wanted is None:
                            text = "core reset root unknown"
                        else:
                            text = None if root == wanted else (
                                f"traces to {describe_root(root)}, not the reset root of its "
                                f"domain, {describe_root(wanted)}")
                    elif kind == "gate" and pin == "CLK" and region:
                        text = None  # the regional gate's clock: check_regions
                    elif kind == "gate" and pin == "CLK" and self.use_regions:
                        root = self.n.trace((inst, pin), {"buf", "inv"})
                        text = None if inst in self.region_of else (
                            f"traces to {describe_root(root)}, not the GCLK of a regional gate "
                            f"spare_region<k>_cg through clock buffers/inverters")
                    elif kind == "gate" and pin == "CLK":
                        clock, root = self.gate_clock(inst)
                        text = None if clock == domain and root[2] == 0 else (
                            f"traces to {describe_root(root)}, not the {domain} port through "
                            f"clock buffers/inverters")
                    else:
                        text = "an input the conventions do not provide for"
                    if text:
                        self.problem(f"{where}: {text}")
                elif direction == "OUTPUT":
                    self.check_output(inst, pin, kind, where)
                else:
                    self.problem(f"{where}: signal pin of direction {direction}")
        spliced = set(self.patch.splices) if self.patch else set()
        scanned = sorted(t for t in self.design.scan_tokens if t in self.spares and plain(t) not in spliced)
        for inst in scanned:
            self.problem(f"spare {inst}: on a scan chain of the DEF's SCANCHAINS")

    def check_output(self, inst, pin, kind, where):
        net = self.design.pin_net.get((inst, pin))
        if net is None:
            return
        # loads that the patch names are its own (check a)
        connected = [c for c in self.design.nets[net] if c != (inst, pin)]
        others = [c for c in connected if c not in self.patched_pins]
        ports = [p for i, p in others if i is None]
        if kind in ("logic", "buffer", "flop"):
            if others:
                loads = ", ".join(f"port {p}" if i is None else f"{plain(i)}/{p}"
                                  for i, p in others[:4])
                self.problem(f"{where}: output loaded on net {net} ({len(others)} pins: {loads}"
                             f"{', ...' if len(others) > 4 else ''})")
        elif kind == "gate" and REGION_NAME.match(self.spares[inst]):
            pass  # the regional gate's loads: check_regions
        elif kind == "gate":
            if self.use_regions:
                others = self.through_buffers(others)
            bad = [c for c in others if not (c[0] in self.spares and self.kind[c[0]] == "flop"
                                             and c[1] == "CLK"
                                             and self.spares[c[0]] == self.spares[inst])]
            if bad:
                self.problem(f"{where}: drives {len(bad)} pins that are not CLK of its island's "
                             f"spare flops (e.g. {bad[0][0] or 'port'}/{bad[0][1]})")
        elif kind == "tie":
            bad = [c for c in others if c[0] not in self.spares]
            if ports or bad:
                first = bad[0] if bad else (None, ports[0])
                self.problem(f"{where}: drives {len(bad)} non-spare pins (e.g. "
                             f"{'port' if first[0] is None else plain(first[0])}/{first[1]})")
            if len(connected) > TIE_LIMIT:
                self.problem(f"{where}: drives {len(connected)} pins, more than {TIE_LIMIT}")

    # -------------------------------------------------------------- regional clock gates
    def fanout_leaves(self, inst, pin):
        """Pins that an output reaches through non-spare buffers and inverters (a clock tree)."""
        leaves = []
        seen = {inst}
        frontier = [self.design.pin_net.get((inst, pin))]
        while frontier:
            net = frontier.pop()
            if net is None:
                continue
            for conn in self.design.nets[net]:
                cell, cell_pin = conn
                if cell in seen or self.n.direction(conn) in ("OUTPUT", "INOUT"):
                    continue
                master = self.n.master(cell) if cell is not None else None
                if (cell is not None and cell not in self.spares and cell_pin == "A"
                        and (TRACE_BUFFER.match(master) or TRACE_INVERTER.match(master))):
                    seen.add(cell)
                    outputs = [p for p, (d, _) in self.n.macros[master].pins.items() if d == "OUTPUT"]
                    frontier.extend(self.design.pin_net.get((cell, p)) for p in outputs)
                else:
                    leaves.append(conn)
        return leaves

    def check_regions(self):
        """Each regional gate: GATE on its tie-low with the tie-high beside it, CLK on a function
        clock's tree, GCLK to the CLK of island gates only, at least one island served."""
        served = defaultdict(list)
        for island, members in sorted(self.islands.items()):
            for gate in members:
                if gate in self.region_of:
                    served[self.region_of[gate]].append(island)
        unserved = sorted(island for island, members in self.islands.items()
                          if not any(m in self.region_of for m in members))
        self.region_clock = {}
        self.out(f"Regions: {len(self.regions)} regional clock gates, "
                 f"{sum(len(v) for v in served.values())} of {len(self.islands)} islands behind one")
        if not self.regions:
            self.problem("regions: no regional clock gate (no placed component named spare_region<k>_...)")
        for region in sorted(self.regions, key=lambda name: int(name[len("region"):])):
            members = self.regions[region]
            by_kind = defaultdict(list)
            for inst in members:
                by_kind[self.n.master(inst) if self.kind[inst] == "tie" else self.kind[inst]].append(inst)
            gates, lows, highs = by_kind["gate"], by_kind[TIE_LOW], by_kind["sg13g2_tiehi"]
            others = [i for i in members if i not in gates + lows + highs]
            where = f"region {region}"
            if others:
                self.problem(f"{where}: cells other than a clock gate and a tie pair: "
                             + ", ".join(plain(i) for i in others[:4]))
            if len(gates) != 1:
                self.problem(f"{where}: {len(gates)} clock gates, one expected")
                continue
            gate = gates[0]
            # the function clock's tree, through no spare
            path = []
            root = self.n.trace((gate, "CLK"), {"buf", "inv"}, path)
            through = [i for i in path if i in self.spares]
            clock = root[1] if root[0] == "port" and root[2] == 0 else None
            if clock not in ISLAND_CLOCK.values() or through:
                self.problem(f"{where}: {plain(gate)} CLK traces to {describe_root(root)}"
                             + (f" through spare {plain(through[0])}" if through else "")
                             + ", not the clk or hclk port through the tree's buffers/inverters")
            self.region_clock[region] = clock
            islands = served.get(gate, [])
            domains = sorted({ISLAND_CLOCK[i[0]] for i in islands})
            if not islands:
                self.problem(f"{where}: {plain(gate)} serves no island")
            elif clock is not None and domains != [clock]:
                self.problem(f"{where}: {plain(gate)} on {clock} serves islands on "
                             f"{', '.join(domains)}")
            if self.spare_map is not None and region in self.spare_map and clock is not None \
                    and self.spare_map[region][0] != clock:
                self.problem(f"map island {region}: clock {self.spare_map[region][0]}, the regional "
                             f"gate is on {clock}")
            # GCLK reaches island gates' CLK only
            leaves = [c for c in self.fanout_leaves(gate, "GCLK") if c not in self.patched_pins]
            bad = [c for c in leaves if not (c[0] in self.spares and self.kind.get(c[0]) == "gate"
                                             and c[1] == "CLK" and not REGION_NAME.match(self.spares[c[0]]))]
            if bad:
                first = "port " + bad[0][1] if bad[0][0] is None else f"{plain(bad[0][0])}/{bad[0][1]}"
                self.problem(f"{where}: {plain(gate)} GCLK reaches {len(bad)} pins that are not CLK of an "
                             f"island's clock gate (e.g. {first})")
            # GATE on the region's tie-low, its tie-high beside both
            net = self.design.pin_net.get((gate, "GATE"))
            drivers = self.n.drivers(net) if net else []
            low = drivers[0][0] if len(drivers) == 1 and drivers[0][0] in lows else None
            text = f"  {region}: {plain(gate)} on {clock or 'no clock'}"
            if (gate, "GATE") in self.patched_pins:
                text += ", GATE as the patch gives"
            elif low is None:
                self.problem(f"{where}: {plain(gate)} GATE is not on the region's tie-low"
                             + (f" (net {plain(net)})" if net else " (on no net)"))
            if len(highs) != 1:
                self.problem(f"{where}: {len(highs)} tie-high cells, one expected beside the tie-low")
            elif low is not None:
                high = highs[0]
                (gx, gy), (lx, ly), (hx, hy) = (self.n.centre(i) for i in (gate, low, high))
                to_low, to_gate = abs(hx - lx) + abs(hy - ly), abs(hx - gx) + abs(hy - gy)
                text += (f", tie-high {to_low:.1f} um from the tie-low and {to_gate:.1f} um from the "
                         f"gate")
                if max(to_low, to_gate) > REGION_TIE_PAIR_UM:
                    self.problem(f"{where}: tie-high {plain(high)} is {to_low:.1f} um from the tie-low "
                                 f"and {to_gate:.1f} um from the gate, more than {REGION_TIE_PAIR_UM:g} um")
                outputs = [p for p, (d, _) in self.n.macros[self.n.master(high)].pins.items() if d == "OUTPUT"]
                loads = [c for p in outputs for c in self.design.nets.get(self.design.pin_net.get((high, p)), ())
                         if c[0] != high and c not in self.patched_pins]
                if loads:
                    self.problem(f"{where}: tie-high {plain(high)} drives {len(loads)} pins; it stands "
                                 f"unloaded until a change opens the region")
            self.out(text + f"; {len(islands)} islands: {' '.join(islands)}")
        if unserved:
            self.out(f"  islands behind no regional gate: {' '.join(unserved)}")

    # -------------------------------------------------------------- the patch
    def check_patch(self):
        """Every pin that the patch names is on the net it gives; its new nets hold those pins alone."""
        comps = {plain(name): name for name in self.design.comps}
        nets = {plain(name): name for name in self.design.nets}
        named_nets = defaultdict(set)
        on_spares = 0
        start = len(self.problems)
        for number, name, pin, net in self.patch.pins:
            where = f"patch line {number}: {name}/{pin}"
            inst = comps.get(name)
            if inst is None:
                self.problem(f"{where}: no instance {name} in the DEF")
                continue
            master = self.n.master(inst)
            if master not in self.n.macros or pin not in self.n.macros[master].pins:
                self.problem(f"{where}: {master} has no pin {pin}")
                continue
            self.patched_pins.add((inst, pin))
            if inst in self.spares:
                self.taken.add(inst)
                on_spares += 1
            actual = self.design.pin_net.get((inst, pin))
            if net is None:
                # open: on no net, or alone on one
                if actual is not None and len(self.design.nets[actual]) > 1:
                    self.problem(f"{where}: on net {plain(actual)}, the patch leaves it open")
                continue
            named_nets[net].add((inst, pin))
            if actual is None:
                self.problem(f"{where}: on no net, the patch gives {net}")
            elif plain(actual) != net:
                self.problem(f"{where}: on net {plain(actual)}, the patch gives {net}")
        for name, chain in sorted(self.patch.splices.items()):
            inst = comps.get(name)
            if inst is None or inst not in self.spares or self.kind[inst] != "flop":
                self.problem(f"patch: spliced {name} is no spare flop of the DEF")
            else:
                self.taken.add(inst)
        for net, pins in sorted(named_nets.items()):
            name = nets.get(net)
            if name is None:
                continue
            drivers = self.n.drivers(name)
            if len(drivers) != 1:
                self.problem(f"patch: net {net} has {len(drivers)} drivers")
            # a spare that drives a net of the patch is taken, named or not
            self.taken.update(inst for inst, _ in drivers if inst in self.spares)
            if net.startswith(NEW_NET_PREFIX):
                extra = [c for c in self.design.nets[name] if c not in pins]
                if extra:
                    first = "port " + extra[0][1] if extra[0][0] is None else f"{plain(extra[0][0])}/{extra[0][1]}"
                    self.problem(f"patch: new net {net} holds {len(extra)} pins that the patch does not "
                                 f"name, such as {first}")
        new_nets = sum(net.startswith(NEW_NET_PREFIX) for net in named_nets)
        self.out(f"Patch {self.patch.path}: {len(self.patch.pins)} pin lines, {on_spares} of them on "
                 f"{len({i for i, _ in self.patched_pins if i in self.spares})} spares, "
                 f"{len(named_nets)} nets named, {new_nets} of them new; {len(self.patch.splices)} "
                 f"splice lines")
        self.out(f"Patch: {len(self.problems) - start} pins or nets not as it gives"
                 if len(self.problems) > start else "Patch: every pin it names is on the net it gives")

    # -------------------------------------------------------------- the version field
    def check_version(self):
        cells = {}
        for inst in self.design.comps:
            match = VERSION_CELL.match(plain(inst))
            if match:
                cells[(int(match.group(1)), match.group(2))] = inst
        highs = sum(side == "high" for _, side in cells)
        self.out(f"Version field: {len(cells)} cells, {highs} tie-high and {len(cells) - highs} tie-low")
        for bit, side in sorted(cells):
            if bit >= VERSION_BITS:
                self.problem(f"version field: {plain(cells[(bit, side)])}: no bit {bit} in the field")
        value = 0
        known = True
        farthest = None
        self.version_pairs = {}
        for bit in range(VERSION_BITS):
            label = f"version bit {bit} (ID bit {8 + bit})"
            pair = {side: cells.get((bit, side)) for side in VERSION_MASTER}
            missing = [side for side, inst in pair.items() if inst is None]
            if missing:
                self.problem(f"{label}: no {' and no '.join(missing)} cell")
                known = False
                continue
            loads = {}
            nets = {}
            for side, inst in pair.items():
                master = self.design.comps[inst][0]
                if master != VERSION_MASTER[side]:
                    self.problem(f"{label}: {plain(inst)} is {master}, not {VERSION_MASTER[side]}")
                outputs = [pin for pin, (direction, _) in self.n.macros[master].pins.items()
                           if direction == "OUTPUT"] if master in self.n.macros else []
                nets[side] = self.design.pin_net.get((inst, outputs[0])) if len(outputs) == 1 else None
                loads[side] = [c for c in self.design.nets.get(nets[side], ()) if c[0] != inst]
            if any(self.design.comps[inst][1] is None for inst in pair.values()):
                self.problem(f"{label}: a cell of the pair is not placed")
                known = False
                continue
            (hx, hy), (lx, ly) = self.n.centre(pair["high"]), self.n.centre(pair["low"])
            distance = abs(hx - lx) + abs(hy - ly)
            self.version_pairs[bit] = (pair["high"], pair["low"], distance)
            if farthest is None or distance > farthest[0]:
                farthest = (distance, bit)
            loaded = [side for side in VERSION_MASTER if loads[side]]
            if nets["high"] is not None and nets["high"] == nets["low"]:
                self.problem(f"{label}: both cells drive net {plain(nets['high'])}")
                known = False
            elif len(loaded) != 1:
                self.problem(f"{label}: consumer on {'both cells' if loaded else 'neither cell'} of its pair")
                known = False
            else:
                value |= (loaded[0] == "high") << bit
            consumers = ", ".join(f"{plain(i) if i else 'port'}/{p}" for side in loaded for i, p in loads[side])
            self.out(f"  bit {bit} (ID bit {8 + bit}): tie-high at ({hx:.1f}, {hy:.1f}), tie-low at "
                     f"({lx:.1f}, {ly:.1f}), {distance:.1f} um apart; consumer on the "
                     f"{' and the '.join('tie-' + side for side in loaded) or 'neither'}"
                     + (f" ({consumers})" if consumers else ""))
        if farthest is not None:
            self.out(f"Version pairs: farthest {farthest[0]:.1f} um apart (bit {farthest[1]}), as placed")
        self.check_version_layout()
        if known:
            self.out(f"Version read from the wiring: 0x{value:02X} (ID bits 15:8)")
            if self.version is not None and value != self.version:
                self.problem(f"version field: the wiring reads 0x{value:02X}, 0x{self.version:02X} expected")
        elif self.version is not None:
            self.problem(f"version field: no value read, 0x{self.version:02X} expected")

    def check_version_layout(self):
        """Release 3.0: each pair's cells abutted (--version-pair-max), each pair beside the hclk-side
        register that its ID bit is read from (--version-beside)."""
        if self.version_pair_max is not None:
            far = {bit: d for bit, (_, _, d) in self.version_pairs.items() if d > self.version_pair_max}
            self.out(f"Version pairs within {self.version_pair_max:g} um (tie-high to tie-low): "
                     f"{len(self.version_pairs) - len(far)} of {len(self.version_pairs)}")
            for bit, distance in sorted(far.items()):
                self.problem(f"version bit {bit} (ID bit {8 + bit}): tie-high and tie-low {distance:.1f} um "
                             f"apart, more than {self.version_pair_max:g} um")
        if self.version_beside is None:
            return
        self.out(f"Version pairs beside their hclk-side registers ({self.version_beside}, within "
                 f"{self.version_beside_max:g} um of the farther cell of the pair):")
        for bit in range(VERSION_BITS):
            label = f"version bit {bit} (ID bit {8 + bit})"
            pattern = self.version_beside.replace("{bit}", str(8 + bit))
            found = sorted(i for i in self.registers if name_match(plain(i), pattern))
            if len(found) != 1:
                self.problem(f"{label}: {len(found)} registers match {pattern}, one expected"
                             + (f" ({', '.join(plain(i) for i in found[:4])})" if found else ""))
                continue
            register = found[0]
            if self.registers[register] != "hclk":
                self.problem(f"{label}: {plain(register)} is clocked from "
                             f"{self.registers[register] or 'no port'}, not hclk")
            if bit not in self.version_pairs:
                self.problem(f"{label}: no placed pair to measure against {plain(register)}")
                continue
            rx, ry = self.n.centre(register)
            high, low, _ = self.version_pairs[bit]
            (hx, hy), (lx, ly) = self.n.centre(high), self.n.centre(low)
            to_high, to_low = abs(hx - rx) + abs(hy - ry), abs(lx - rx) + abs(ly - ry)
            distance = max(to_high, to_low)
            self.out(f"  bit {bit} (ID bit {8 + bit}): {plain(register)} at ({rx:.1f}, {ry:.1f}), "
                     f"tie-high {to_high:.1f} um, tie-low {to_low:.1f} um"
                     + ("" if distance <= self.version_beside_max else " (too far)"))
            if distance > self.version_beside_max:
                self.problem(f"{label}: pair {distance:.1f} um from {plain(register)}, more than "
                             f"{self.version_beside_max:g} um")

    # -------------------------------------------------------------- check 4
    def spare_vectors(self):
        """(x, y, tuple of (kind index)) of each spare counted for a clock or none."""
        vectors = []
        for inst in self.spares:
            if inst in self.taken:
                continue
            master = self.n.master(inst)
            flags = []
            if self.kind[inst] == "logic":
                flags.append(0)
            if INVERTER_USABLE.match(master):
                flags.append(1)
            if INVERSION.match(master):
                flags.append(2)
            if self.kind[inst] == "buffer":
                flags.append(3)
            clock = self.flop_clock.get(inst) if self.kind[inst] == "flop" else None
            x, y = self.n.centre(inst)
            vectors.append((x, y, tuple(flags), clock))
        return vectors

    def groups(self, row):
        spec = row["registers"]
        if spec == "UNIT":
            units = defaultdict(list)
            for inst in self.registers:
                units[unit_of(inst)].append(inst)
            return [(f"unit {unit}", sorted(members)) for unit, members in sorted(units.items())]
        if spec.startswith("CLOCK:"):
            port = spec[len("CLOCK:"):]
            return [(f"clock {port}", sorted(i for i, c in self.registers.items() if c == port))]
        return [(f"registers {spec}",
                 sorted(i for i in self.registers if fnmatch.fnmatchcase(plain(i), spec)))]

    def channel_of(self, inst, blocks):
        x, y = self.n.centre(inst)
        halo = CHANNEL_HALO_UM
        below = [b for b in blocks if b[0] - halo <= x <= b[2] + halo and b[3] <= y]
        above = [b for b in blocks if b[0] - halo <= x <= b[2] + halo and b[1] >= y]
        if not below or not above:
            return False
        gap = min(b[1] for b in above) - max(b[3] for b in below)
        return gap <= CHANNEL_GAP_UM

    def check_inventory(self):
        vectors = self.spare_vectors()
        blocks = [self.n.outline(i) for i, (m, x, _, _) in self.design.comps.items()
                  if m in self.n.macros and self.n.macros[m].cls == "BLOCK" and x is not None]
        channel = {}
        self.channel_rows = []
        self.channel_held = set()
        self.channel_misses = set()
        for row in self.targets:
            need = [row[k] for k in KINDS]
            distance = row["distance_um"]
            clock = row["clock"]
            if clock not in self.design.ports:
                self.problem(f"target row {row['group']}: clock {clock} is not a port of the DEF")
            grid = defaultdict(list)
            for x, y, flags, flop_clock in vectors:
                if flop_clock == clock:
                    flags = flags + (4,)
                if flags:
                    grid[(int(x // distance), int(y // distance))].append((x, y, flags))
            groups = self.groups(row)
            if not groups:
                self.problem(f"target row {row['group']} ({row['registers']}): no group of "
                             f"registers")
            self.out(f"Row {row['group']} ({row['registers']}, within {distance:g} um: "
                     + ", ".join(f"{k} {n}" for k, n in zip(KINDS, need)) + f", flops on {clock})")
            for label, members in groups:
                if not members:
                    self.problem(f"target row {row['group']}, {label}: empty group")
                    self.out(f"  {label}: no registers")
                    continue
                held, channel_regs, misses, channel_held = 0, [], [], []
                worst = None
                for inst in members:
                    if inst not in channel:
                        channel[inst] = self.channel_of(inst, blocks)
                    x, y = self.n.centre(inst)
                    if channel[inst] and (self.exempt is None or self.is_exempt(inst)):
                        channel_regs.append(inst)
                        continue
                    if channel[inst]:
                        channel_held.append(inst)
                    held += 1
                    counts = [0] * len(KINDS)
                    bx, by = int(x // distance), int(y // distance)
                    for gx in (bx - 1, bx, bx + 1):
                        for gy in (by - 1, by, by + 1):
                            for sx, sy, flags in grid.get((gx, gy), ()):
                                if abs(sx - x) + abs(sy - y) <= distance:
                                    for k in flags:
                                        counts[k] += 1
                    ratio = min((c / n for c, n in zip(counts, need) if n), default=math.inf)
                    key = (ratio, sum(counts), plain(inst))
                    if worst is None or key < worst[0]:
                        worst = (key, inst, counts)
                    if any(c < n for c, n in zip(counts, need)):
                        misses.append(inst)
                        if channel[inst]:
                            self.channel_misses.add(inst)
                text = (f"  {label}: {len(members)} registers, {held - len(misses)} of {held} "
                        f"meet the row")
                if channel_regs:
                    text += f", {len(channel_regs)} in a capture channel (apart)"
                if channel_held:
                    text += f", {len(channel_held)} in a capture channel held"
                    self.channel_held.update(channel_held)
                self.out(text)
                if worst is not None:
                    _, inst, counts = worst
                    x, y = self.n.centre(inst)
                    self.out(f"    worst {plain(inst)} at ({x:.1f}, {y:.1f}): "
                             + ", ".join(f"{k} {c}/{n}" for k, c, n in zip(KINDS, counts, need)))
                if held == 0:
                    self.problem(f"target row {row['group']}, {label}: no register held to the "
                                 f"table (all {len(members)} in a capture channel)")
                if misses:
                    _, inst, counts = worst
                    text = (f"target row {row['group']}, {label}: {len(misses)} of {held} "
                            f"registers miss the inventory within {distance:g} um; worst "
                            f"{plain(inst)}: "
                            + ", ".join(f"{k} {c}/{n}" for k, c, n in
                                        zip(KINDS, counts, need) if c < n))
                    if self.patch is None:
                        self.problem(text)
                    else:
                        self.short.append((text, sorted(plain(i) for i in misses)))
                if channel_regs:
                    reach = [(self.reach(inst, need, clock, vectors), inst) for inst in channel_regs]
                    far = max(reach, key=lambda r: (r[0], plain(r[1])))
                    self.out(f"    capture channel: {len(channel_regs)} registers, inventory met "
                             f"within {fmt_um(far[0])} at most ({plain(far[1])}), median "
                             f"{fmt_um(statistics.median(r[0] for r in reach))}")
                    self.channel_rows.extend((row["group"], label, plain(i), r)
                                             for r, i in reach)

    def is_exempt(self, inst):
        return any(name_match(plain(inst), pattern) for pattern in self.exempt)

    def report_channel_held(self):
        """The channel registers that --exempt holds to the table, by unit."""
        self.out(f"Capture-channel registers held to the table (--exempt keeps apart only "
                 f"{' '.join(self.exempt)}): {len(self.channel_held)}, "
                 f"{len(self.channel_held - self.channel_misses)} of them meet every row")
        units = defaultdict(list)
        for inst in self.channel_held:
            units[unit_of(inst)].append(inst)
        for unit, members in sorted(units.items()):
            missing = sum(i in self.channel_misses for i in members)
            names = sorted(plain(i) for i in members)
            self.out(f"  unit {unit}: {len(members)} held, {len(members) - missing} meet every row: "
                     + ", ".join(names))

    def inventory_left(self):
        """The table's inventory with the spares that the patch leaves untouched: a report."""
        self.short = []
        flops = [i for i in self.taken if self.kind[i] == "flop"]
        gates = {i for i in self.taken if self.kind[i] == "gate"}
        self.out(f"Inventory left for a next change (a report, not checked): the {len(self.spares) - len(self.taken)} "
                 f"spares that the patch leaves untouched; the {len(self.taken)} it takes ({len(flops)} flops, "
                 f"{len(gates)} clock gates) are left out")
        shared = sorted(plain(i) for i in self.spares if self.kind[i] == "flop" and i not in self.taken
                        and self.flop_gate(i)[0] in gates)
        if shared:
            self.out(f"  untouched flops behind a clock gate that the patch takes (counted): {len(shared)}, "
                     + ", ".join(shared[:8]) + (", ..." if len(shared) > 8 else ""))
        self.check_inventory()
        self.out()
        self.out("Short of the table with the untouched spares (report):")
        for text, misses in self.short:
            self.out(f"  {text}")
            self.out("    registers short: " + ", ".join(misses[:6]) + (", ..." if len(misses) > 6 else ""))
        if not self.short:
            self.out("  none: every register held to the table still sees its row")

    def reach(self, inst, need, clock, vectors):
        """Smallest distance within which the register would see the row's inventory."""
        x, y = self.n.centre(inst)
        distances = [[] for _ in KINDS]
        for sx, sy, flags, flop_clock in vectors:
            d = abs(sx - x) + abs(sy - y)
            for k in flags:
                distances[k].append(d)
            if flop_clock == clock:
                distances[4].append(d)
        result = 0.0
        for k, n in enumerate(need):
            if n == 0:
                continue
            if len(distances[k]) < n:
                return math.inf
            result = max(result, sorted(distances[k])[n - 1])
        return result

    # -------------------------------------------------------------- report
    def island_table(self):
        self.out(f"Islands: {len(self.islands)}")
        header = ["island", "clock", "cells", "logic", "inverter", "inversion", "buffer", "flop",
                  "gate", "tie", "area_um2"]
        self.out("  " + " ".join(f"{h:>9}" for h in header))
        total_cells = 0
        total_area = 0.0
        for island, members in sorted(self.islands.items()):
            counts = Counter()
            area = 0.0
            for inst in members:
                master = self.n.master(inst)
                width, height = self.n.macros[master].size
                area += width * height
                kind = self.kind[inst]
                counts[kind] += 1
                counts["inverter"] += bool(INVERTER_USABLE.match(master))
                counts["inversion"] += bool(INVERSION.match(master))
            clocks = sorted({str(self.gate_clock(i)[0]) for i in members if self.kind[i] == "gate"})
            total_cells += len(members)
            total_area += area
            values = [island, "/".join(clocks) or "-", len(members), counts["logic"],
                      counts["inverter"], counts["inversion"], counts["buffer"], counts["flop"],
                      counts["gate"], counts["tie"], f"{area:.1f}"]
            self.out("  " + " ".join(f"{v:>9}" for v in values))
        self.out(f"Spare cells: {total_cells}, area {total_area:.1f} um2 (LEF SIZE, ties and clock "
                 f"gates included)")
        if self.regions:
            cells = [i for members in self.regions.values() for i in members]
            area = sum(self.n.macros[self.n.master(i)].size[0] * self.n.macros[self.n.master(i)].size[1]
                       for i in cells)
            self.out(f"Regional cells: {len(cells)} in {len(self.regions)} regions, area {area:.1f} um2")

    def write_map(self, path):
        lines = ["\t".join(MAP_HEADER)]
        regions = sorted(self.regions.items(), key=lambda item: int(item[0][len("region"):]))
        for island, members in sorted(self.islands.items()) + regions:
            centres = [self.n.centre(i) for i in members]
            x = sum(c[0] for c in centres) / len(centres)
            y = sum(c[1] for c in centres) / len(centres)
            clocks = {self.gate_clock(i)[0] for i in members if self.kind[i] == "gate"}
            clock = clocks.pop() if len(clocks) == 1 and None not in clocks else "unknown"
            cells = " ".join(f"{i}:{self.n.master(i)}" for i in members)
            lines.append(f"{island}\t{clock}\t{x:.3f}\t{y:.3f}\t{cells}")
        Path(path).write_text("\n".join(lines) + "\n")

    def run(self):
        self.classify()
        if self.patch is not None:
            self.check_patch()
        self.island_table()
        self.check_islands()
        self.check_connections()
        if self.use_regions:
            self.out()
            self.check_regions()
        if (self.patch is not None or self.version is not None or self.version_pair_max is not None
                or self.version_beside is not None):
            self.out()
            self.check_version()
        self.out()
        if self.patch is None:
            self.check_inventory()
        else:
            self.inventory_left()
        if self.exempt is not None:
            self.out()
            self.report_channel_held()
        if self.channel_rows:
            self.out()
            self.out("Capture-channel registers (not held to the table; distance at which the "
                     "row's inventory would be met):")
            for group, label, inst, reach in self.channel_rows:
                self.out(f"  {group:6} {label:24} {inst:50} {fmt_um(reach)}")


def name_match(name, pattern):
    """Glob match in which only '*' and '?' are wild, so that bus brackets stand for themselves."""
    regex = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(regex, name, re.DOTALL) is not None


def fmt_um(value):
    return "never (too few spares)" if math.isinf(value) else f"{value:.1f} um"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="technology, cell and macro LEF files")
    parser.add_argument("--targets", required=True, help="spare targets table")
    parser.add_argument("--map", help="spare map written by the flow (TSV)")
    parser.add_argument("--report", help="write the report to this file too")
    parser.add_argument("--write-map", help="write the spare map found in the DEF (TSV)")
    parser.add_argument("--patch", help="the metal change's patch file, whose pins the layout is checked "
                                        "against; the inventory is then reported for the untouched spares")
    parser.add_argument("--expect-version", type=lambda text: int(text, 0),
                        help="version that the version field must read, such as 0x03")
    parser.add_argument("--exempt", nargs="+", metavar="PATTERN",
                        help="release 3.0: only capture-channel registers whose name matches a pattern "
                             "('*' and '?' wild) stay apart; the channel's other registers are held to the table")
    parser.add_argument("--version-pair-max", type=float, metavar="UM",
                        help="release 3.0: most distance between a version pair's two cells")
    parser.add_argument("--version-beside", metavar="PATTERN",
                        help="release 3.0: the hclk-side register of each ID bit, {bit} for the bit (8 to 15), "
                             "such as 'u_ahb.hrdata[{bit}]*'")
    parser.add_argument("--version-beside-max", type=float, metavar="UM",
                        help="most distance from that register to the farther cell of its pair")
    parser.add_argument("--regions", action="store_true",
                        help="release 3.0: every island clock gate behind a regional gate spare_region<k>_cg")
    args = parser.parse_args(argv)
    if (args.version_beside is None) != (args.version_beside_max is None):
        parser.error("--version-beside and --version-beside-max go together")
    if args.version_beside is not None and "{bit}" not in args.version_beside:
        parser.error("--version-beside: the pattern has no {bit}")
    start = time.time()
    lines = [f"Spare check of {args.def_file}"]
    problems = []
    check = None
    try:
        macros = read_lef(args.lef)
        targets = read_targets(args.targets)
        spare_map = read_map(args.map) if args.map else None
        patch = read_patch(args.patch) if args.patch else None
        design = read_def(args.def_file)
        check = Check(Netlist(design, macros), targets, spare_map, patch, args.expect_version,
                      exempt=args.exempt, version_pair_max=args.version_pair_max,
                      version_beside=args.version_beside, version_beside_max=args.version_beside_max,
                      regions=args.regions)
        check.run()
        lines += [f"Components {len(design.comps)}, nets {len(design.nets)}, functional "
                  f"registers {len(check.registers)}"] + check.lines
        problems = check.problems
        if args.write_map:
            check.write_map(args.write_map)
            lines.append(f"Spare map written to {args.write_map}")
    except InputError as error:
        problems.append(str(error))
    lines.append(f"Run time {time.time() - start:.1f} s")
    if problems:
        lines.append(f"spare check: FAIL ({len(problems)} problems)")
        lines += [f"  - {p}" for p in problems]
    else:
        lines.append("spare check: PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
