#!/usr/bin/env python3
"""Check a placed DEF and the layout settings against the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# macro table of the floorplan: (cell, bank) -> (row, column, DEF orientation)
SRAM_512 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_256 = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_TABLE = {
    (SRAM_512, 0): (0, 0, "FS"),
    (SRAM_512, 2): (0, 1, "FS"),
    (SRAM_512, 1): (1, 0, "N"),
    (SRAM_512, 3): (1, 1, "N"),
    (SRAM_256, 0): (2, 0, "FS"),
    (SRAM_256, 1): (2, 1, "FS"),
}
BANK_INDEX = re.compile(r"bank\\?\[?(\d+)\\?\]?[./]")
# Spare cells, and the tie cells that serve them, carry instance names spare_<island>_<role><k>.
SPARE_PREFIX = "spare_"
FILL_MASTER = re.compile(r"_(fill|decap)_")


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def plain(name):
    return name.replace("\\", "")


# spare flops spliced into the chains by a metal change: the change's patch file, whose splice lines
# are read and pin lines passed over, or INSTANCE CHAIN lines; names are written without escapes
class ListError(Exception):
    pass


def read_spliced(path):
    spliced = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or (words[0] == "pin" and len(words) == 4):
            continue
        if words[0] == "splice":
            words = words[1:]
        if len(words) != 2 or not words[1].isdigit():
            raise ListError(f"{path}:{number}: not 'splice INSTANCE CHAIN', 'pin INSTANCE PIN NET' "
                            f"or 'INSTANCE CHAIN': {line.strip()}")
        if plain(words[0]) in spliced:
            raise ListError(f"{path}:{number}: {words[0]} is listed twice")
        spliced[plain(words[0])] = int(words[1])
    if not spliced:
        raise ListError(f"{path}: no spliced flop listed")
    return spliced


def island_of(name):
    parts = name.split("_")
    return parts[1] if len(parts) > 2 else name


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pin_order(path):
    ports = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            ports.append(line)
    return ports


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.directions = {}
        self.spacers = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        site = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO "):
                macro = words[1]
                self.directions[macro] = {}
            elif macro is None:
                if words[0] == "SITE":
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    self.size[site] = (float(words[1]), float(words[3]))
                    site = None
                continue
            elif words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                self.block.add(macro)
            elif words[0] == "CLASS" and "SPACER" in words:
                self.spacers.add(macro)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                self.directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.wired_layers = set()
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] == "ROW":
                    self.rows.append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                self.take(section, statement)
                statement = []

    def take(self, section, words):
        if section == "COMPONENTS":
            placed = None
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            self.components[words[1]] = (words[2], placed)
        elif section == "PINS":
            pin = {"net": words[words.index("NET") + 1], "layer": None, "rect": None, "placed": None,
                   "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                   "layers": {words[at + 1] for at, word in enumerate(words) if word == "LAYER"}}
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["layer"] = words[at + 1]
                pin["rect"] = [int(words[at + 3]), int(words[at + 4]), int(words[at + 7]), int(words[at + 8])]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    pin["placed"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            self.pins[words[1]] = pin
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT" and "RECT" in words:
                owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
                at = words.index("RECT")
                rect = [int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7])]
                self.blockages.append((owner, rect))
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections
            for at, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(words):
                    self.wired_layers.add(words[at + 1])
        elif section == "SPECIALNETS":
            for at, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(words):
                    self.special_layers.add(words[at + 1])


def box_of(placed, size, units):
    x, y, orientation = placed
    width, height = (int(round(size[0] * units)), int(round(size[1] * units)))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


class Checker:
    def __init__(self, layout, lef, settings, pin_order, netlist_layout, spliced=None):
        self.layout = layout
        self.spliced = spliced
        self.lef = lef
        self.settings = settings
        self.pin_order = pin_order
        self.netlist_layout = netlist_layout
        self.faults = []
        self.units = layout.units

    def fail(self, text):
        self.faults.append(text)

    def microns(self, value):
        return value / self.units

    def core(self):
        boxes = []
        for row in self.layout.rows:
            site = row[2]
            x, y = int(row[3]), int(row[4])
            count_x, step_x = int(row[7]), int(row[11])
            width = count_x * step_x
            height = int(round(self.lef.size[site][1] * self.units))
            boxes.append([x, y, x + width, y + height])
        return boxes

    def run(self):
        self.rows = self.core()
        if not self.rows:
            self.fail("the DEF has no rows")
            return
        self.core_box = [min(b[0] for b in self.rows), min(b[1] for b in self.rows),
                         max(b[2] for b in self.rows), max(b[3] for b in self.rows)]
        self.macros = {}
        self.cells = []
        for name, (master, placed) in self.layout.components.items():
            if master not in self.lef.size:
                self.fail(f"{name}: cell {master} is in no LEF")
                continue
            if placed is None:
                self.fail(f"{name} is not placed")
                continue
            box = box_of(placed, self.lef.size[master], self.units)
            if master in self.lef.block:
                self.macros[name] = (master, placed, box)
            else:
                self.cells.append((name, master, box))
        self.check_macros()
        self.check_keepouts()
        self.check_utilization()
        self.check_density()
        self.check_pins()
        self.check_layers()
        self.check_chains()

    def check_macros(self):
        self.rows_y = {}
        placed = {}
        for name, (master, (x, y, orientation), box) in self.macros.items():
            match = BANK_INDEX.search(name)
            key = (master, int(match.group(1))) if match else None
            if key not in MACRO_TABLE:
                self.fail(f"macro {name} ({master}) is not in the floorplan's table")
                continue
            row, column, expected = MACRO_TABLE[key]
            if orientation != expected:
                self.fail(f"macro {name} is turned {orientation}, the table gives {expected}")
            placed[(row, column)] = box
        if len(placed) != len(MACRO_TABLE):
            self.fail(f"{len(placed)} of the {len(MACRO_TABLE)} macros of the table are placed")
            return
        block = [min(b[0] for b in placed.values()), min(b[1] for b in placed.values()),
                 max(b[2] for b in placed.values()), max(b[3] for b in placed.values())]
        self.block = block
        self.placed_macros = placed
        offset = (block[0] + block[2]) / 2 - (self.core_box[0] + self.core_box[2]) / 2
        if abs(offset) > 0.48 * self.units:
            self.fail(f"the macro block is {self.microns(offset):.2f} um off the core's centre")
        if block[1] != self.core_box[1]:
            self.fail(f"the bottom macro row is {self.microns(block[1] - self.core_box[1]):.2f} um above the core's south edge")
        gap = float(self.settings["MACRO_COLUMN_GAP"]) * self.units
        gaps = {"channel": float(self.settings["MACRO_CHANNEL"]) * self.units,
                "row gap": float(self.settings["MACRO_ROW_GAP"]) * self.units}
        for row in range(3):
            west, east = placed[(row, 0)], placed[(row, 1)]
            if west[1] != east[1]:
                self.fail(f"macro row {row} is not level")
            if abs(east[0] - west[2] - gap) > 1:
                self.fail(f"macro row {row}: the columns are {self.microns(east[0] - west[2]):.2f} um apart")
        for row, name in ((1, "channel"), (2, "row gap")):
            space = placed[(row, 0)][1] - placed[(row - 1, 0)][3]
            if abs(space - gaps[name]) > 1:
                self.fail(f"the {name} is {self.microns(space):.2f} um, the setting is {self.microns(gaps[name]):.2f} um")

    def check_keepouts(self):
        halo = float(self.settings["MACRO_PLACE_HALO"]) * self.units
        self.keepouts = []
        for name, (master, placed, box) in self.macros.items():
            expected = [max(box[0] - halo, self.core_box[0]), max(box[1] - halo, self.core_box[1]),
                        min(box[2] + halo, self.core_box[2]), min(box[3] + halo, self.core_box[3])]
            found = [rect for owner, rect in self.layout.blockages if owner == name]
            if not any(all(abs(a - b) <= 1 for a, b in zip(rect, expected)) for rect in found):
                self.fail(f"macro {name} has no keep-out of {self.microns(halo):.1f} um")
            self.keepouts.append(expected)
        inside = 0
        for name, master, box in self.cells:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if any(k[0] < centre[0] < k[2] and k[1] < centre[1] < k[3] for k in self.keepouts):
                inside += 1
        if inside:
            self.fail(f"{inside} cells stand in macro keep-outs")

    def check_utilization(self):
        # The netlist's standard cells before placement, spares out should the netlist hold any: the
        # spares are counted from the placed layout.
        cell_area = 0.0
        macro_area = 0.0
        for name, (master, placed) in self.netlist_layout.components.items():
            width, height = self.lef.size[master]
            if master in self.lef.block:
                macro_area += width * height
            elif not is_spare(name):
                cell_area += width * height
        spare_area = 0.0
        spare_count = 0
        placed_area = 0.0
        islands = set()
        for name, (master, placed) in self.layout.components.items():
            if master not in self.lef.size or master in self.lef.block:
                continue
            width, height = self.lef.size[master]
            if is_spare(name):
                spare_area += width * height
                spare_count += 1
                islands.add(island_of(name))
            if master not in self.lef.spacers and not FILL_MASTER.search(master):
                placed_area += width * height
        core = [self.microns(v) for v in self.core_box]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        free_area = core_area - macro_area
        utilization = 100.0 * cell_area / free_area
        target = float(self.settings["CORE_UTILIZATION"])
        tolerance = self.tolerance
        if not spare_count:
            print(f"utilization: {utilization:.1f}% of the core less the macros (target {target:.0f} +- {tolerance:.1f})")
            print("spares: 0 cells in the placed layout")
        else:
            with_spares = 100.0 * (cell_area + spare_area) / free_area
            tolerance = self.tolerance_spares
            print(f"utilization: {utilization:.1f}% of the core less the macros by the netlist before placement, "
                  f"without the spares (not checked)")
            print(f"spares: {spare_count} cells in {len(islands)} islands in the placed layout, "
                  f"{spare_area:.1f} um2, {100.0 * spare_area / free_area:.2f}% of the core less the macros")
            print(f"utilization: {with_spares:.1f}% of the core less the macros with the spares "
                  f"(target {target:.0f} +- {tolerance:.1f})")
            print(f"utilization: {100.0 * placed_area / free_area:.1f}% of the core less the macros by the placed "
                  f"layout's standard cells, fill and decap out (not checked)")
            utilization = with_spares
        print(f"core: {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
              f"die: {self.microns(self.layout.die[2] - self.layout.die[0]):.2f} x "
              f"{self.microns(self.layout.die[3] - self.layout.die[1]):.2f} um")
        if abs(utilization - target) > tolerance:
            self.fail(f"utilization {utilization:.1f}%{' with the spares' if spare_count else ''} "
                      f"is not within {tolerance} of {target}%")

    def regions(self):
        halo = float(self.settings["MACRO_PLACE_HALO"]) * self.units
        core, block = self.core_box, self.block
        top = block[3] + halo
        west = block[0] - halo
        east = block[2] + halo
        channel_bottom = self.placed_macros[(0, 0)][3] + halo
        channel_top = self.placed_macros[(1, 0)][1] - halo
        return {
            "north band": [core[0], top, core[2], core[3]],
            "west side": [core[0], core[1], west, top],
            "east side": [east, core[1], core[2], top],
            "channel": [west, channel_bottom, east, channel_top],
        }

    def check_density(self):
        if not hasattr(self, "block"):
            return
        total_cells = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in self.cells)
        total_rows = sum((b[2] - b[0]) * (b[3] - b[1]) for b in self.rows)
        average = 100.0 * total_cells / total_rows
        print(f"density: {average:.1f}% of the rows overall")
        for name, region in self.regions().items():
            rows = sum(overlap(row, region) for row in self.rows)
            cells = 0
            for _, _, box in self.cells:
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                    cells += (box[2] - box[0]) * (box[3] - box[1])
            if rows == 0:
                self.fail(f"the {name} has no rows")
                continue
            density = 100.0 * cells / rows
            print(f"density: {density:.1f}% in the {name}")
            if abs(density - average) > self.spread:
                self.fail(f"the {name}'s density {density:.1f}% is more than {self.spread} from {average:.1f}%")

    def report_congestion(self, path):
        """Global route overflow by region, from the router's congestion report: a report, not a check."""
        if not hasattr(self, "block"):
            return
        regions = self.regions()
        counts = {name: [0, 0] for name in list(regions) + ["macro block"]}
        entries = 0
        bbox = None
        tracks = None
        for line in Path(path).read_text().splitlines():
            comment = re.search(r"congestion:(\d+)", line)
            if comment:
                tracks = int(comment.group(1))
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box:
                if tracks is None:
                    self.fail(f"{path}: a congestion entry without its overflow before '{line.strip()}'")
                    return
                bbox = [float(v) * self.units for v in box.groups()]
                x, y = (bbox[0] + bbox[2]) / 2, (bbox[1] + bbox[3]) / 2
                name = next((n for n, r in regions.items() if r[0] <= x < r[2] and r[1] <= y < r[3]), "macro block")
                counts[name][0] += 1
                counts[name][1] += tracks
                entries += 1
                tracks = None
        if entries == 0 and "violation type" in Path(path).read_text():
            self.fail(f"{path}: no congestion entry parsed")
            return
        for name, (edges, total) in counts.items():
            print(f"overflow: {total} tracks in {edges} gcells in the {name} (global route, not checked)")

    def signal_pins(self):
        return {name: pin for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def expected_pins(self):
        ports = set(self.signal_pins())
        names = []
        for port in self.pin_order:
            if port in ports:
                names.append((port, -1))
            bits = [(name, int(name[len(port) + 1:-1])) for name in ports
                    if name.startswith(port + "[") and re.fullmatch(r"\d+", name[len(port) + 1:-1])]
            if not bits and port not in ports:
                self.fail(f"{port} of the pin order is no port")
            names.extend(sorted(bits, key=lambda bit: bit[1]))
        return [name for name, _ in names]

    def check_pins(self):
        expected = self.expected_pins()
        missing = set(self.signal_pins()) - set(expected)
        if missing:
            self.fail(f"{len(missing)} ports are not in the pin order, such as {sorted(missing)[0]}")
        layers = self.settings["PIN_LAYERS"].split()
        top = self.layout.die[3]
        placed = []
        for name, pin in self.signal_pins().items():
            if pin["placed"] is None or pin["rect"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            x, y, orientation = pin["placed"]
            rect = pin["rect"]
            if orientation != "N":
                self.fail(f"pin {name} faces {orientation}, not the north edge")
            if y + rect[3] != top:
                self.fail(f"pin {name} is not on the north edge")
            if pin["layer"] not in layers:
                self.fail(f"pin {name} is on {pin['layer']}, not on {' or '.join(layers)}")
            placed.append((x, name))
        order = [name for _, name in sorted(placed)]
        if [name for name in expected if name in order] != order:
            first = next(i for i, (a, b) in enumerate(zip(expected, order)) if a != b)
            self.fail(f"pins out of order from {order[first]}: the pin order gives {expected[first]} there")
        else:
            print(f"pins: {len(order)} on the north edge in the pin order")

    def check_layers(self):
        if self.settings["MAX_ROUTING_LAYER"] != "Metal5":
            self.fail(f"signals may reach {self.settings['MAX_ROUTING_LAYER']}, the limit is Metal5")
        above = {"TopMetal1", "TopMetal2"} & self.layout.wired_layers
        if above:
            self.fail(f"signal wires on {sorted(above)}")
        if "TopMetal2" in self.layout.special_layers:
            self.fail("the grid uses TopMetal2, which belongs to the top level")
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND") and pin["layers"] != {"TopMetal1"}:
                self.fail(f"supply pin {name} is on {sorted(pin['layers'])}, not on TopMetal1 stripes alone")
        print(f"layers: signals up to {self.settings['MAX_ROUTING_LAYER']}, "
              f"grid on {', '.join(sorted(self.layout.special_layers))}")

    def driver_of(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.pins.get(pin, {}).get("net") == net and pin.startswith("scan_in"):
                    return instance, pin
                continue
            master = self.layout.components[instance][0]
            if self.lef.directions.get(master, {}).get(pin) == "OUTPUT":
                return instance, pin
        return None

    def selected_by_scan_enable(self, mux):
        """Whether a mux's select is the scan-enable port through buffers and an even number of inverters,
        so that the mux passes its A1 input in shift (release 2.2's read word registers)."""
        net = self.pin_nets.get((mux, "S"))
        inverted = 0
        for _ in range(64):
            if net is None:
                return False
            ports = [pin for instance, pin in self.layout.nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0] == "scan_en" and inverted % 2 == 0
            driver = self.driver_of(net)
            if driver is None or len(self.inputs_of(driver[0])) != 1:
                return False
            inverted += "inv" in self.layout.components[driver[0]][0]
            net = self.pin_nets.get((driver[0], self.inputs_of(driver[0])[0]))
        return False

    def inputs_of(self, instance):
        master = self.layout.components[instance][0]
        return [pin for pin, direction in self.lef.directions[master].items() if direction == "INPUT"]

    def clock_port(self, flop):
        net = self.pin_nets.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                break
            ports = [pin for instance, pin in self.layout.nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            driver = self.driver_of(net)
            if driver is None:
                break
            instance = driver[0]
            inputs = self.inputs_of(instance)
            if "CLK" in inputs:
                net = self.pin_nets.get((instance, "CLK"))
            elif len(inputs) == 1:
                net = self.pin_nets.get((instance, inputs[0]))
            else:
                break
        return None

    def check_chains(self):
        self.pin_nets = {}
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                self.pin_nets[(instance, pin)] = net
        flops = {name for name, (master, _) in self.layout.components.items()
                 if "SCD" in self.lef.directions.get(master, {})}
        # Spare flops are scan flops by their cell and stay off the chains by the specification, but
        # for those that a metal change splices in, each into the chain it names.
        spares = {name for name in flops if is_spare(name)}
        chains = int(self.settings["SCAN_CORE_CHAINS"]) + 1
        listed = {}
        by_name = {plain(name): name for name in flops}
        for name, chain in (self.spliced or {}).items():
            if name not in by_name:
                self.fail(f"spliced {name} is no scan flop of the layout")
            elif by_name[name] not in spares:
                self.fail(f"spliced {name} is no spare flop")
            elif chain >= chains:
                self.fail(f"spliced {name}: the layout has no chain {chain}")
            else:
                listed[by_name[name]] = chain
        lengths = []
        seen = set()
        owner = {}
        for chain in range(chains):
            port = f"scan_out[{chain}]"
            if port not in self.layout.pins:
                self.fail(f"no port {port}")
                return
            net = self.layout.pins[port]["net"]
            members = []
            inverted = 0
            while True:
                driver = self.driver_of(net)
                if driver is None:
                    self.fail(f"chain {chain} breaks at net {net}")
                    break
                instance, pin = driver
                if instance == "PIN":
                    if pin != f"scan_in[{chain}]":
                        self.fail(f"chain {chain} starts at {pin}")
                    break
                if instance in flops:
                    members.append(instance)
                    net = self.pin_nets.get((instance, "SCD"))
                    continue
                inputs = self.inputs_of(instance)
                if sorted(inputs) == ["A0", "A1", "S"] and self.selected_by_scan_enable(instance):
                    net = self.pin_nets.get((instance, "A1"))
                    continue
                if len(inputs) != 1:
                    self.fail(f"chain {chain} passes through {instance}, which is no buffer")
                    break
                if "inv" in self.layout.components[instance][0]:
                    inverted += 1
                net = self.pin_nets.get((instance, inputs[0]))
            if members and fnmatch.fnmatchcase(members[0], self.settings["SCAN_SYNC_FIRST_STAGE"]):
                self.fail(f"chain {chain} ends on the synchronizer stage {members[0]}")
            clock = (self.settings["SCAN_FABRIC_CLOCK"] if chain == chains - 1 else self.settings["SCAN_CORE_CLOCK"])
            strays = [flop for flop in members if self.clock_port(flop) != clock]
            if strays:
                self.fail(f"chain {chain} holds {len(strays)} flops not clocked by {clock}, such as {strays[0]}")
            chained_spares = sorted((spares & set(members)) - set(listed))
            if chained_spares:
                self.fail(f"chain {chain} holds {len(chained_spares)} spare flops, such as {chained_spares[0]}")
            for position, flop in enumerate(members):
                if flop not in listed:
                    continue
                if listed[flop] != chain:
                    self.fail(f"chain {chain} holds the spliced spare {plain(flop)}, listed for chain {listed[flop]}")
                else:
                    owner[flop] = chain
                neighbours = members[max(position - 1, 0):position] + members[position + 1:position + 2]
                if len(neighbours) < 2 or spares & set(neighbours):
                    self.fail(f"chain {chain}: the spliced spare {plain(flop)} does not sit between two flops")
            again = seen & set(members)
            if again:
                self.fail(f"chain {chain} shares {len(again)} flops with another chain")
            seen |= set(members)
            lengths.append(len(members))
            print(f"chain {chain}: {len(members)} flops on {clock}" + (f", {inverted} inversions" if inverted else ""))
        core_lengths = lengths[:-1]
        if core_lengths and max(core_lengths) - min(core_lengths) > 1:
            self.fail(f"chains 0 to {chains - 2} differ by {max(core_lengths) - min(core_lengths)} flops")
        for flop, chain in sorted(listed.items()):
            if flop not in seen:
                self.fail(f"spliced {plain(flop)} is on no chain, listed for chain {chain}")
        left = flops - spares - seen
        if left:
            self.fail(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
        if self.spliced is not None:
            print(f"{len(owner)} of {len(self.spliced)} spliced spare flops on their chains"
                  + "".join(f", {plain(flop)} on {chain}" for flop, chain in sorted(owner.items())))
        off_chain = spares - seen
        print(f"{len(off_chain)} spare flops in {len({island_of(name) for name in off_chain})} islands, "
              f"on no chain, as the specification has them")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed and stitched DEF")
    parser.add_argument("--netlist-def", required=True,
                        help="DEF of the swapped netlist before placement, for the utilization")
    parser.add_argument("--config", nargs="+", required=True,
                        help="layout settings (flow/config.mk, then a derived release's files, each overriding)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0,
                        help="allowed distance from the target utilization, in points")
    parser.add_argument("--utilization-tolerance-spares", type=float,
                        help="allowed distance of the utilization with the spares from the target, in points, "
                             "when the placed layout holds spares (default: --utilization-tolerance)")
    parser.add_argument("--density-spread", type=float, default=10.0,
                        help="allowed distance of a region's density from the whole core's, in points")
    parser.add_argument("--congestion", help="global route congestion report, reported by region")
    parser.add_argument("--spliced", help="spare flops spliced into the chains: the metal change's patch file "
                                          "(its splice lines) or INSTANCE CHAIN lines")
    arguments = parser.parse_args()

    try:
        spliced = read_spliced(arguments.spliced) if arguments.spliced else None
    except (ListError, OSError) as error:
        print(f"FAIL: {error}")
        print("floorplan check: FAIL")
        return 1

    settings = {}
    for config in arguments.config:
        settings.update(read_settings(config))
    pin_order = read_pin_order(Path(arguments.config[0]).parent.parent / settings["PIN_ORDER_FILE"])
    checker = Checker(Def(arguments.layout), Lef(arguments.lef), settings, pin_order, Def(arguments.netlist_def),
                      spliced)
    checker.tolerance = arguments.utilization_tolerance
    checker.tolerance_spares = (arguments.utilization_tolerance if arguments.utilization_tolerance_spares is None
                                else arguments.utilization_tolerance_spares)
    checker.spread = arguments.density_spread
    checker.run()
    if arguments.congestion:
        checker.report_congestion(arguments.congestion)
    for fault in checker.faults:
        print(f"FAIL: {fault}")
    print("floorplan check: " + ("FAIL" if checker.faults else "pass"))
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
