"""Routed wiring of a DEF read as shapes, for release 2.2's router session, splice and comparison."""

import re
from collections import namedtuple

# One piece of wiring as the DEF writes it. kind is seg (start and end points with their extension,
# None for the default), via (name at a point), or rect (a box). layer is the routing layer the piece
# is on; for a via, the layer the path reached it on. width is a special wire's own width, else None.
Piece = namedtuple("Piece", "kind layer start end via box width taper")

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def sections(lines):
    """First and last line index of each DEF section that has an END line, by name."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|REGIONS|GROUPS|FILLS)\b", line)
        if match:
            found[match.group(1)] = [index, None]
            continue
        match = re.match(r"^END (\w+)\s*$", line)
        if match and match.group(1) in found:
            found[match.group(1)][1] = index
    for name, (start, end) in found.items():
        if end is None:
            raise ValueError(f"DEF section {name} has no END line")
    return {name: tuple(span) for name, span in found.items()}


def statements(lines, start, end):
    """The statements of a section between its header and END line: (name, text) in file order, text
    being the statement's lines joined as they stand."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - ") or line.startswith("- "):
            if current is not None:
                raise ValueError(f"DEF statement not ended before: {line.strip()}")
            current = [line]
        elif current is None:
            if line.strip():
                raise ValueError(f"DEF line outside a statement: {line.strip()}")
            continue
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            found.append((name, "".join(current)))
            current = None
    if current is not None:
        raise ValueError(f"DEF statement not ended: {current[0].strip()}")
    return found


def _point(tokens, at, last):
    """A point ( x y [ext] ) at tokens[at], with * for the last point's coordinate."""
    if tokens[at] != "(":
        raise ValueError(f"DEF point expected at '{' '.join(tokens[at:at + 5])}'")
    close = tokens.index(")", at)
    values = tokens[at + 1:close]
    if len(values) not in (2, 3):
        raise ValueError(f"DEF point of {len(values)} values: {' '.join(values)}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), close + 1


def routing(text, special=False):
    """The wiring pieces of one net statement, regular or special."""
    tokens = TOKEN.findall(text)
    pieces = []
    at = 0
    while at < len(tokens):
        if tokens[at] == "+" and at + 1 < len(tokens) and tokens[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            at += 2
            if tokens[at - 1] == "SHIELD":
                at += 1
            at = _path(tokens, at, pieces, special)
            while at < len(tokens) and tokens[at] == "NEW":
                at = _path(tokens, at + 1, pieces, special)
        else:
            at += 1
    return pieces


def _path(tokens, at, pieces, special):
    layer = tokens[at]
    at += 1
    width = None
    taper = False
    if special:
        width = int(tokens[at])
        at += 1
    while tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "+", "MASK") and tokens[at] != "(":
        if tokens[at] == "TAPER":
            taper = True
            at += 1
        elif tokens[at] == "+":
            # + SHAPE STRIPE and the like, on special wires
            at += 3 if tokens[at + 1] in ("SHAPE", "STYLE", "MASK") else 2
        else:
            taper = taper or tokens[at] == "TAPERRULE"
            at += 2
    last, at = _point(tokens, at, (0, 0))
    started = False
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            point, at = _point(tokens, at, last)
            pieces.append(Piece("seg", layer, last, point, None, None, width, taper))
            last = point
            started = True
        elif token == "MASK":
            at += 2
        elif token == "RECT":
            values = [int(value) for value in tokens[at + 2:at + 6]]
            box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
            pieces.append(Piece("rect", layer, None, None, None, box, width, taper))
            at += 7
            started = True
        elif token == "VIRTUAL":
            point, at = _point(tokens, at + 1, last)
            last = point
        elif token in ("NEW", ";", "+"):
            break
        else:
            pieces.append(Piece("via", layer, last, last, token, None, width, taper))
            at += 1
            if at < len(tokens) and re.fullmatch(r"F?[NSEW]", tokens[at]):
                raise ValueError(f"DEF via orientation not read: {token} {tokens[at]}")
            if special and at < len(tokens) and tokens[at] == "DO":
                raise ValueError(f"DEF via array not read: {token}")
            started = True
    if not started:
        # a path of one point and nothing else
        pieces.append(Piece("seg", layer, last, last, None, None, width, taper))
    return at


def tech_vias(lef_files):
    """Layers of each via of the LEF files: name -> list of (layer, box) in database units of 1000."""
    vias = {}
    for path in lef_files:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"(?im)^\s*via\s+(\S+)[^\n]*\n(.*?)^\s*end\s+\1\s*$", text, re.S):
            name, body = match.group(1), match.group(2)
            layer = None
            boxes = []
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0].upper() == "LAYER":
                    layer = words[1]
                elif words[0].upper() == "RECT":
                    values = [round(float(value) * 1000) for value in words[1:5]]
                    boxes.append((layer, tuple(values)))
            vias[name] = boxes
    return vias


def def_vias(lines, span):
    """Layers of the vias that a DEF's VIAS section makes from rules: name -> (bottom, cut, top)."""
    found = {}
    if span is None:
        return found
    for name, text in statements(lines, *span):
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if not match:
            raise ValueError(f"DEF via {name} has no LAYERS")
        found[name] = match.groups()
    return found


def rectangle(piece, width):
    """The box of a segment of the given width, its ends extended by their own or half the width."""
    (x1, y1, ext1), (x2, y2, ext2) = sorted([piece.start, piece.end], key=lambda point: point[:2])
    half = width // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if x1 == x2 and y1 != y2:
        return (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    if y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    raise ValueError(f"DEF segment neither horizontal nor vertical: {piece.start} {piece.end}")


def length(piece):
    return abs(piece.end[0] - piece.start[0]) + abs(piece.end[1] - piece.start[1])


def _touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pieces_joined(nodes):
    """Connected groups of nodes, each a list of (layer, box), joined where boxes on one layer touch.
    A routed net whose pins and wires form one group has no open and no loose wire."""
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, boxes in enumerate(nodes):
        for layer, box in boxes:
            by_layer.setdefault(layer, []).append((box, index))
    for items in by_layer.values():
        items.sort()
        for position, (box, index) in enumerate(items):
            for other, other_index in items[position + 1:]:
                if other[0] > box[2]:
                    break
                if _touch(box, other):
                    parent[root(index)] = root(other_index)
    return len({root(index) for index in range(len(nodes))})
