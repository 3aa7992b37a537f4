"""Release 2.2's DEF against release 2.1's: what differs, layer by layer and net by net."""

import argparse
import re
import sys
from collections import Counter

import wires
from splice import connections

# Lines ahead of the first section that fix the outline, rows, tracks and units
HEADER = re.compile(r"^(DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID)\b")
FIXED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS")


class Layout:
    def __init__(self, path):
        with open(path) as file:
            self.lines = file.readlines()
        self.spans = wires.sections(self.lines)
        first = min(start for start, _ in self.spans.values())
        self.header = [line.rstrip() for line in self.lines[:first] if HEADER.match(line)]
        self.vias = wires.def_vias(self.lines, self.spans.get("VIAS"))

    def section_text(self, name):
        if name not in self.spans:
            return None
        start, end = self.spans[name]
        return "".join(self.lines[start:end + 1])

    def statements(self, name):
        if name not in self.spans:
            return {}
        return dict(wires.statements(self.lines, *self.spans[name]))


def components(layout):
    """Each component's master, status, place and orientation."""
    found = {}
    for name, text in layout.statements("COMPONENTS").items():
        match = re.match(r"\s*- (\S+) (\S+)(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", text)
        if not match:
            raise ValueError(f"component statement not read: {text.strip()}")
        found[name] = match.groups()[1:]
    return found


def via_layers(name, layouts, tech):
    """Bottom, cut and top layer of a via, from a DEF's VIAS section or the technology LEF."""
    for layout in layouts:
        if name in layout.vias:
            return layout.vias[name]
    if name in tech:
        kinds = [layer for layer, _ in tech[name]]
        ordered = list(dict.fromkeys(kinds))
        if len(ordered) == 3:
            metals = [layer for layer in ordered if not layer.startswith(("Via", "TopVia", "Cont"))]
            cut = [layer for layer in ordered if layer not in metals]
            if len(metals) == 2 and len(cut) == 1:
                return metals[0], cut[0], metals[1]
    raise ValueError(f"via {name} is in neither DEF's VIAS nor the LEF")


def by_layer(text, special, layouts, tech):
    """A net's wiring as a count of elements on each layer; a via counts on its cut and both metals."""
    found = {}
    for piece in wires.routing(text, special):
        if piece.kind == "seg":
            ends = tuple(sorted([piece.start, piece.end], key=lambda point: point[:2]))
            items = [(piece.layer, ("seg", ends, piece.width, piece.taper))]
        elif piece.kind == "rect":
            items = [(piece.layer, ("rect", piece.box, piece.width))]
        else:
            element = ("via", piece.via, piece.start[:2])
            items = [(layer, element) for layer in via_layers(piece.via, layouts, tech)]
        for layer, element in items:
            found.setdefault(layer, Counter())[element] += 1
    return found


def differing_layers(before, after):
    return sorted(layer for layer in set(before) | set(after) if before.get(layer, Counter()) != after.get(layer, Counter()))


def net_figures(text, layouts, tech, metals, cuts):
    """Routed length per metal layer (um) and vias per cut layer of one net."""
    lengths = Counter()
    vias = Counter()
    for piece in wires.routing(text):
        if piece.kind == "seg":
            lengths[piece.layer] += wires.length(piece)
        elif piece.kind == "via":
            vias[via_layers(piece.via, layouts, tech)[1]] += 1
    return [f"{lengths[layer] / 1000:.2f}" for layer in metals] + [str(vias[cut]) for cut in cuts]


def compare(base, new, tech, changed, held_layers, moved_nets=()):
    """Failures, notes and the report's lines."""
    failures = []
    layouts = [new, base]

    if base.header != new.header:
        failures.append("outline, rows, tracks or units differ")
    for name in FIXED_SECTIONS:
        if base.section_text(name) != new.section_text(name):
            failures.append(f"section {name} differs")

    before, after = components(base), components(new)
    moved = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            moved.append(f"{name} removed")
        elif name not in before:
            moved.append(f"{name} ({after[name][0]}) added")
        elif before[name] != after[name]:
            moved.append(f"{name}: {' '.join(filter(None, before[name]))} -> {' '.join(filter(None, after[name]))}")
    if moved:
        failures.append(f"{len(moved)} components differ in master, place or orientation: " + "; ".join(moved[:10]))

    pins_before, pins_after = base.statements("PINS"), new.statements("PINS")
    pins = sorted(name for name in set(pins_before) | set(pins_after) if pins_before.get(name) != pins_after.get(name))
    if pins:
        failures.append(f"{len(pins)} ports differ: {' '.join(pins[:10])}")

    layers = {}
    special_before, special_after = base.statements("SPECIALNETS"), new.statements("SPECIALNETS")
    for name in sorted(set(special_before) | set(special_after)):
        old = by_layer(special_before.get(name, ""), True, layouts, tech)
        now = by_layer(special_after.get(name, ""), True, layouts, tech)
        for layer in differing_layers(old, now):
            layers.setdefault(layer, []).append(name)
            failures.append(f"special net {name} differs on {layer}")

    nets_before, nets_after = base.statements("NETS"), new.statements("NETS")
    removed = sorted(set(nets_before) - set(nets_after))
    if removed:
        failures.append(f"{len(removed)} nets removed, such as {removed[0]}")
    rewired = sorted(name for name in nets_after
                     if name not in nets_before or connections(nets_before[name]) != connections(nets_after[name]))
    if sorted(set(changed)) != rewired:
        failures.append(f"the nets whose pins changed ({' '.join(rewired) or 'none'}) are not the changed nets listed "
                        f"({' '.join(sorted(set(changed))) or 'none'})")
    rerouted = []
    for name in sorted(nets_after):
        old_text, new_text = nets_before.get(name, ""), nets_after[name]
        if old_text.split("\n", 1)[-1] == new_text.split("\n", 1)[-1] and name in nets_before:
            continue
        old = by_layer(old_text, False, layouts, tech)
        now = by_layer(new_text, False, layouts, tech)
        differ = differing_layers(old, now)
        if not differ:
            continue
        rerouted.append(name)
        for layer in differ:
            layers.setdefault(layer, []).append(name)
    held = [name for name in rerouted if name not in changed and name not in moved_nets]
    if held:
        failures.append(f"{len(held)} held nets were rerouted, such as {held[0]}")
    frozen = [layer for layer in layers if layer in held_layers]
    if frozen:
        failures.append(f"held layers differ: {' '.join(sorted(frozen))}")
    return failures, layers, rerouted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release 2.1's routed DEF")
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--held-layers", nargs="*", default=[], help="layers that must not differ")
    parser.add_argument("--goal-layers", nargs="*", default=[], help="layers meant to stay, whose change is reported")
    parser.add_argument("--moved", nargs="*", default=[], help="held nets routed again with their pins unchanged")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = [line.strip() for line in file if line.strip()]
    tech = wires.tech_vias(args.lef[:1])
    try:
        base, new = Layout(args.base), Layout(args.new)
        failures, layers, rerouted = compare(base, new, tech, changed, set(args.held_layers), set(args.moved))
    except ValueError as error:
        sys.exit(f"eco2 compare: {error}")

    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    cuts = ["Via1", "Via2", "Via3", "Via4"]
    nets_before, nets_after = base.statements("NETS"), new.statements("NETS")
    with open(args.report, "w") as report:
        report.write(f"# {args.new.removesuffix('.new')} against {args.base}\n")
        report.write("changed nets, routed length in um per layer and vias per cut layer, after and before\n")
        report.write("\t".join(["net", "when", "pins"] + metals + cuts) + "\n")
        for name in changed + [name for name in args.moved if name not in changed]:
            for when, nets in (("after", nets_after), ("before", nets_before)):
                if name not in nets:
                    report.write(f"{name}\t{when}\t(no net)\n")
                    continue
                figures = net_figures(nets[name], [new, base], tech, metals, cuts)
                report.write("\t".join([name, when, str(len(connections(nets[name])))] + figures) + "\n")
        report.write(f"nets_rerouted: {len(rerouted)} ({' '.join(rerouted)})\n")
        report.write(f"held nets moved aside, pins unchanged: {' '.join(args.moved) or 'none'}\n")
        report.write("layers that differ: " + (" ".join(f"{layer} ({len(nets)} nets)" for layer, nets in sorted(layers.items()))
                                               or "none") + "\n")
        report.write(f"held layers, which must not differ: {' '.join(args.held_layers) or 'none'}\n")
        goal = [layer for layer in args.goal_layers if layer in layers]
        report.write(f"layers meant to stay: {' '.join(args.goal_layers) or 'none'}; "
                     f"{'met' if not goal else 'missed on ' + ' '.join(goal)}\n")
        for layer in goal:
            report.write(f"goal missed: {layer} differs by nets {' '.join(layers[layer])}\n")
        for failure in failures:
            report.write(f"failure: {failure}\n")
        report.write(f"result: {'FAIL' if failures else 'pass'}\n")
    for failure in failures:
        print(f"eco2 compare: {failure}")
    print(f"eco2 compare: {len(rerouted)} nets rerouted; layers that differ: {' '.join(sorted(layers)) or 'none'}")
    for layer in args.goal_layers:
        if layer in layers:
            print(f"eco2 compare: {layer} differs by nets {' '.join(layers[layer])}, a layer meant to stay")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
