"""Routing of release 2.2's changed nets with every other wire held, in a scratch openroad session."""

# Run as openroad -python -no_splash -exit scripts/eco2/route.py with the flow's environment. The
# detailed router treats special wiring as fixed, so each held net is made special, its shapes special
# wires; only the changed nets are left to route. The session reads the patched DEF, since from the
# layout tool's database it crashes; its own DEF is read back for the changed nets alone
# (scripts/eco2/splice.py).
#
# A net that only gains pins keeps its wiring: a branch net takes its new pins and, as a terminal, a
# window cut from one of its segments, and the router joins them there. Rerouted whole, such nets met
# held wires at their old pins (trials of 45 and 180 pins).

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402
from splice import connections  # noqa: E402

env = os.environ
reports = env["REPORTS_DIR"]
low = env["ECO2_MIN_ROUTING_LAYER"]
high = env["ECO2_MAX_ROUTING_LAYER"]
# A branch's terminal is a window this long (dbu) of a segment at least this long, and the held segment
# leaves a gap this much longer at each end, so that the router sees no wire of the net beside the
# window that it might touch or run past (a trial of 180 pins). Branch nets are named eco2.branch.N,
# which no patch may name.
WINDOW = 2000
MARGIN = 600
SEGMENT = 4000

tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["ADDITIONAL_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["ECO2_PATCHED_DEF"])


def tcl(command):
    """A Tcl command of the session; an error in it stops the script, which evalTclString does not."""
    if design.evalTclString(f"catch {{{command}}} eco2_error") != "0":
        sys.exit(f"eco2 route: {command.split()[0]} failed: {design.evalTclString('set eco2_error')}")


tcl(f"set_thread_count {env['NUM_CORES']}")
block = design.getBlock()
db_tech = tech.getDB().getTech()
routing_layers = [layer.getName() for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
allowed = routing_layers[routing_layers.index(low):routing_layers.index(high) + 1]

with open(env["ECO2_CHANGED_NETS"]) as file:
    changed = [line.strip() for line in file if line.strip()]
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco2 route: changed nets not in the patched layout: {' '.join(missing)}")


def net_statements(path, names=None):
    with open(path) as file:
        lines = file.readlines()
    found = wires.statements(lines, *wires.sections(lines)["NETS"])
    return {name: text for name, text in found if names is None or name in names}


def segment_width(net, layer):
    rule = net.getNonDefaultRule()
    if rule is not None:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth()
    return layer.getWidth()


def find_via(name):
    via = db_tech.findVia(name)
    return via if via is not None else block.findVia(name)


def piece_box(net, piece):
    layer = db_tech.findLayer(piece.layer)
    if piece.kind == "seg":
        return wires.rectangle(piece, layer.getWidth() if piece.taper else segment_width(net, layer))
    return piece.box


def net_shapes(net, text):
    """(layer, box) nodes of a net's wiring, one for each segment, patch and via, and the routing layers
    that its wires and its vias' upper metal reach."""
    nodes = []
    reached = set()
    for piece in wires.routing(text):
        if piece.kind == "via":
            x, y = piece.start[:2]
            via = find_via(piece.via)
            nodes.append([(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                          for box in via.getBoxes()])
            reached.add(via.getTopLayer().getName())
        else:
            nodes.append([(piece.layer, piece_box(net, piece))])
            reached.add(piece.layer)
    return nodes, reached


def window(pieces, point):
    """The piece and box of the window nearest the point on a long segment of the allowed layers above
    the cells' pins, or None."""
    best = None
    for index, piece in enumerate(pieces):
        if piece.kind != "seg" or piece.layer not in allowed or piece.layer == routing_layers[0]:
            continue
        if wires.length(piece) < SEGMENT:
            continue
        (x1, y1, _), (x2, y2, _) = piece.start, piece.end
        reach = WINDOW // 2 + MARGIN
        x = min(max(point[0], min(x1, x2) + reach), max(x1, x2) - reach) if x1 != x2 else x1
        y = min(max(point[1], min(y1, y2) + reach), max(y1, y2) - reach) if y1 != y2 else y1
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, index, x, y)
    if best is None:
        return None
    return best[1], best[2], best[3]


def hold(net, text, cut=None):
    """The net made special, its wiring special wires; cut is a piece's index, the window left out of it
    and whether the piece runs vertically."""
    net.setSpecial()
    wire = net.getWire()
    if wire is None:
        return 0
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for index, piece in enumerate(wires.routing(text)):
        if piece.kind == "via":
            odb.dbSBox_create(swire, find_via(piece.via), piece.start[0], piece.start[1], "NONE")
            count += 1
            continue
        layer = db_tech.findLayer(piece.layer)
        box = piece_box(net, piece)
        if cut is not None and index == cut[0]:
            hole = cut[1]
            if cut[2]:
                parts = [(box[0], box[1], box[2], hole[1]), (box[0], hole[3], box[2], box[3])]
            else:
                parts = [(box[0], box[1], hole[0], box[3]), (hole[2], box[1], box[2], box[3])]
            for part in parts:
                odb.dbSBox_create(swire, layer, *part, "NONE")
                count += 1
            continue
        odb.dbSBox_create(swire, layer, *box, "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    return count


patched = net_statements(env["ECO2_PATCHED_DEF"])
released = net_statements(env["ECO2_START_DEF"], set(changed))

# nets that only gain pins and have wiring keep it, their new pins on a branch net
branches = {}
for name in changed:
    net = block.findNet(name)
    if name not in released or net.getWire() is None or net.getNonDefaultRule() is not None:
        continue
    before, after = set(connections(released[name])), set(connections(patched[name]))
    if before - after or not after - before:
        continue
    new_pins = [block.findInst(inst).findITerm(pin) for inst, pin in sorted(after - before)]
    boxes = [iterm.getBBox() for iterm in new_pins]
    point = (sum(box.xMin() + box.xMax() for box in boxes) // (2 * len(boxes)),
             sum(box.yMin() + box.yMax() for box in boxes) // (2 * len(boxes)))
    pieces = wires.routing(patched[name])
    found = window(pieces, point)
    if found is None:
        continue
    index, x, y = found
    box = piece_box(net, pieces[index])
    half = WINDOW // 2
    vertical = pieces[index].start[0] == pieces[index].end[0]
    terminal_box = (box[0], y - half, box[2], y + half) if vertical else (x - half, box[1], x + half, box[3])
    gap = half + MARGIN
    hole = (box[0], y - gap, box[2], y + gap) if vertical else (x - gap, box[1], x + gap, box[3])
    branch = odb.dbNet_create(block, f"eco2.branch.{len(branches)}")
    branch.setSigType("SIGNAL")
    for iterm in new_pins:
        iterm.disconnect()
        iterm.connect(branch)
    terminal = odb.dbBTerm_create(branch, f"eco2.branch.{len(branches)}.window")
    terminal.setIoType("INOUT")
    pin = odb.dbBPin_create(terminal)
    odb.dbBox_create(pin, db_tech.findLayer(pieces[index].layer), *terminal_box)
    pin.setPlacementStatus("FIRM")
    branches[name] = (branch.getName(), (index, hole, vertical),
                      [iterm.getInst().getName() + "/" + iterm.getMTerm().getName() for iterm in new_pins])

# held nets
held = 0
held_shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in branches:
        hold(net, patched[name], branches[name][1])
        continue
    if name in changed or net.isSpecial() or name.startswith("eco2.branch."):
        continue
    held += 1
    held_shapes += hold(net, patched[name])
print(f"eco2 route: {held} nets held as special wiring, {held_shapes} shapes; {len(branches)} nets keep their "
      f"wiring and take a branch, {len(changed) - len(branches)} are routed whole")

# nets routed whole, their old wiring taken out
for name in changed:
    if name in branches:
        continue
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

tcl(f"set_routing_layers -signal {low}-{high}")
tcl(f"global_route -verbose -congestion_report_file {reports}/eco2_route_congestion.rpt")
tcl(f"detailed_route -droute_end_iter {env['ECO2_ROUTE_ITERATIONS']} -output_drc {reports}/eco2_route_drc.rpt")
tcl(f"write_def {env['ECO2_ROUTED_DEF']}")
with open(env["ECO2_BRANCHES"], "w") as file:
    for name, (branch, cut, pins) in branches.items():
        file.write(f"{name}\t{branch}\n")

# each changed net: its pins joined by its wires alone, on the allowed layers
routed = net_statements(env["ECO2_ROUTED_DEF"])
faults = []
with open(f"{reports}/eco2_connectivity.rpt", "w") as report:
    report.write("net\tpins\tshapes\tpieces\tbranch\n")
    for name in changed:
        net = block.findNet(name)
        iterms = list(net.getITerms())
        if name in branches:
            branch = block.findNet(branches[name][0])
            iterms += list(branch.getITerms())
            shapes, _ = net_shapes(net, patched[name])
            added, reached = net_shapes(branch, routed[branch.getName()])
            shapes += added
        else:
            shapes, reached = net_shapes(net, routed[name])
        terms = [[(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                  for layer, rect in iterm.getGeometries()] for iterm in iterms]
        for bterm in net.getBTerms():
            terms.append([(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                          for bpin in bterm.getBPins() for box in bpin.getBoxes()])
        count = wires.pieces_joined(shapes + terms) if terms or shapes else 0
        where = f"{branches[name][0]} to {' '.join(branches[name][2])}" if name in branches else "-"
        report.write(f"{name}\t{len(terms)}\t{len(shapes)}\t{count}\t{where}\n")
        if count > 1:
            faults.append(f"{name}: {len(terms)} pins and {len(shapes)} shapes in {count} pieces")
        outside = sorted(reached - set(allowed))
        if outside:
            faults.append(f"{name}: wires on {' '.join(outside)}, outside {low} to {high}")

# router violations, each with its nets and place; a branch overlaps its own net's wiring where it joins
# it, which is one net once spliced, and the final layout's check judges that
joins = {frozenset((name, branch)) for name, (branch, *_) in branches.items()}
with open(f"{reports}/eco2_route_drc.rpt") as file:
    markers = file.read().split("violation type:")[1:]
for marker in markers:
    lines = [line.strip() for line in marker.strip().splitlines()]
    nets = [word.removeprefix("net:") for word in lines[1].split()[1:] if word.startswith("net:")]
    if frozenset(nets) in joins:
        continue
    faults.append(f"router violation {lines[0]} between {' '.join(nets)} at {lines[2].removeprefix('bbox = ')}")

for fault in faults:
    print(f"eco2 route: {fault}")
if faults:
    sys.exit(f"eco2 route: {len(faults)} faults; a net that can't route on {low} to {high} goes back to the patch")
print(f"eco2 route: {len(changed)} nets routed on {low} to {high}, each in one piece")
