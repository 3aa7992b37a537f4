"""Routing of release 2.2's changed nets, each routed whole, with every other wire held, in a scratch
openroad session."""

# Run as openroad -python -no_splash -exit scripts/eco2/route_whole.py with the flow's environment. The
# detailed router treats special wiring as fixed, so each held net is made special, its shapes special
# wires; only the changed nets are left to route. The session reads the patched DEF, since from the
# layout tool's database it crashes; its own DEF is read back for the changed nets alone
# (scripts/eco2/splice.py).

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

env = os.environ
reports = env["REPORTS_DIR"]
low = env["ECO2_MIN_ROUTING_LAYER"]
high = env["ECO2_MAX_ROUTING_LAYER"]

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

with open(env["ECO2_CHANGED_NETS"]) as file:
    changed = [line.strip() for line in file if line.strip()]
# Held nets moved aside: routed again with the changed nets, their pins unchanged (flow/config_eco2.mk
# gives each with its reason). The routed nets, changed and moved, are listed for the splice.
moved = env.get("ECO2_MOVED_NETS", "").split()
changed = changed + [name for name in moved if name not in changed]
with open(env["ECO2_ROUTED_NETS"], "w") as file:
    file.write("\n".join(changed) + "\n")
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco2 route: changed nets not in the patched layout: {' '.join(missing)}")


def net_statements(path):
    with open(path) as file:
        lines = file.readlines()
    return dict(wires.statements(lines, *wires.sections(lines)["NETS"]))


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


def net_shapes(net, text):
    """(layer, box) nodes of a net's wiring: one for each segment and patch, one for each via."""
    nodes = []
    for piece in wires.routing(text):
        layer = db_tech.findLayer(piece.layer)
        if piece.kind == "seg":
            width = layer.getWidth() if piece.taper else segment_width(net, layer)
            nodes.append([(piece.layer, wires.rectangle(piece, width))])
        elif piece.kind == "rect":
            nodes.append([(piece.layer, piece.box)])
        else:
            x, y = piece.start[:2]
            nodes.append([(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                          for box in find_via(piece.via).getBoxes()])
    return nodes


# held nets
patched = net_statements(env["ECO2_PATCHED_DEF"])
held = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for piece in wires.routing(patched[net.getName()]):
        layer = db_tech.findLayer(piece.layer)
        if piece.kind == "via":
            odb.dbSBox_create(swire, find_via(piece.via), piece.start[0], piece.start[1], "NONE")
        else:
            if piece.kind == "seg":
                box = wires.rectangle(piece, layer.getWidth() if piece.taper else segment_width(net, layer))
            else:
                box = piece.box
            odb.dbSBox_create(swire, layer, *box, "NONE")
        held_shapes += 1
    odb.dbWire_destroy(wire)
print(f"eco2 route: {held} nets held as special wiring, {held_shapes} shapes")

# changed nets, their old wiring taken out
for name in changed:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

# The SRAMs' Metal1 is wide, and the kit keeps wide Metal1 0.22 um from any line beside it (rule
# M1.e), where the router's rules keep 0.18 um. A new Metal1 wire along data bank 3's edge stood 0.20 um
# off it (run p27), so each macro's outline, grown by that spacing, is closed to Metal1.
margin = int(round(0.22 * block.getDbUnitsPerMicron()))
metal1 = db_tech.findLayer("Metal1")
macros = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        odb.dbObstruction_create(block, metal1, box.xMin() - margin, box.yMin() - margin,
                                 box.xMax() + margin, box.yMax() + margin)
        macros += 1
print(f"eco2 route: Metal1 closed over {macros} macros and {margin} dbu around them")

tcl(f"set_routing_layers -signal {low}-{high}")
tcl(f"global_route -verbose -congestion_report_file {reports}/eco2_route_congestion.rpt")
# No diode can be added, so a net whose guides break the antenna rule gets a jump to a higher layer
# beside its gate instead; the named cell is never placed.
tcl(f"repair_antennas {env['ANTENNA_DIODE']} -jumper_only")
tcl(f"detailed_route -droute_end_iter {env['ECO2_ROUTE_ITERATIONS']} -drc_report_iter_step 1 "
    f"-output_drc {reports}/eco2_route_drc.rpt")
tcl(f"check_antennas -report_file {reports}/eco2_route_antennas.rpt")
tcl(f"write_def {env['ECO2_ROUTED_DEF']}")

# each changed net: its pins joined by its wires alone, on the allowed layers
routing_layers = [layer.getName() for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
allowed = routing_layers[routing_layers.index(low):routing_layers.index(high) + 1]
pin_layer = routing_layers[max(routing_layers.index(low) - 1, 0)]
routed = net_statements(env["ECO2_ROUTED_DEF"])
faults = []
with open(f"{reports}/eco2_connectivity.rpt", "w") as report:
    report.write("net\tpins\tshapes\tpieces\n")
    for name in changed:
        net = block.findNet(name)
        terms = [[(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                  for layer, rect in iterm.getGeometries()] for iterm in net.getITerms()]
        for bterm in net.getBTerms():
            terms.append([(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                          for bpin in bterm.getBPins() for box in bpin.getBoxes()])
        shapes = net_shapes(net, routed[name])
        count = wires.pieces_joined(shapes + terms) if terms or shapes else 0
        report.write(f"{name}\t{len(terms)}\t{len(shapes)}\t{count}\n")
        if count > 1:
            faults.append(f"{name}: {len(terms)} pins and {len(shapes)} shapes in {count} pieces")
        # Wires stay on the allowed layers; a via may also land on the pin layer below them.
        outside = set()
        for piece in wires.routing(routed[name]):
            if piece.kind == "via":
                layers = {box.getTechLayer().getName() for box in find_via(piece.via).getBoxes()}
                outside |= {layer for layer in layers if layer in routing_layers
                            and not routing_layers.index(pin_layer) <= routing_layers.index(layer) <= routing_layers.index(high)}
            elif piece.layer not in allowed:
                outside.add(piece.layer)
        outside = sorted(outside)
        if outside:
            faults.append(f"{name}: wires on {' '.join(outside)}, outside {low} to {high}")

with open(f"{reports}/eco2_route_antennas.rpt") as file:
    antennas = sorted({line.split()[1] for line in file if line.startswith("Net:")})
if antennas:
    faults.append(f"antenna violations on {' '.join(antennas)}, listed in eco2_route_antennas.rpt")

markers = 0
with open(f"{reports}/eco2_route_drc.rpt") as file:
    for line in file:
        if line.strip().startswith("violation type:"):
            markers += 1
if markers:
    faults.append(f"{markers} router violations, listed in eco2_route_drc.rpt")

for fault in faults:
    print(f"eco2 route: {fault}")
if faults:
    sys.exit(f"eco2 route: {len(faults)} faults; a net that can't route on {low} to {high} goes back to the patch")
print(f"eco2 route: {len(changed)} nets routed on {low} to {high}, each in one piece")
