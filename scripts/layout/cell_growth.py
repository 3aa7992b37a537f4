#!/usr/bin/env python3
"""Standard-cell area by class and region at each stage of a layout, against the swapped netlist.

The classes follow the names that the flow gives the cells it adds; a cell of the netlist that the
repair resized stays in its function class, so the function class's growth is the resizing. Regions
and rows are those of the floorplan check.
"""

import argparse
import contextlib
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import Checker, Def, Lef, box_of, read_pin_order, read_settings  # noqa: E402

# first match wins; the pattern is tried on the plain instance name, the master's on the cell name
CLASSES = [
    ("spare ties", r"^spare_.*tie", None),
    ("spares", r"^spare_", None),
    ("decaps", r"^DECAP_", None),
    ("fill", r"^(FILLER|FILL)", r"^sg13g2_fill_"),
    ("clock tree", r"^(clkbuf|clkload|clk_root|hclk_root|delay_clock|clock_delay|cts)", None),
    ("hold buffers", r"^hold", None),
    ("repair buffers", r"^(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|gate_clone|sizeup)", None),
    ("port buffers", r"^(input|output)\d", None),
    ("reset and scan trees", r"^(reset_tree|scan_enable|scan_out_buffer)", None),
    ("ties", None, r"^sg13g2_tie(hi|lo)$"),
    ("function", r"", None),
]


def classify(name, master):
    for label, name_pattern, master_pattern in CLASSES:
        if name_pattern is not None and re.search(name_pattern, name):
            return label
        if master_pattern is not None and re.search(master_pattern, master):
            return label
    return "function"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist-def", required=True, help="DEF of the swapped netlist before placement")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="stage DEFs, as STAGE=PATH")
    parser.add_argument("--config", nargs="+", required=True, help="layout settings, as the floorplan check takes")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = {}
    for config in arguments.config:
        settings.update(read_settings(config))
    pin_order = read_pin_order(Path(arguments.config[0]).parent.parent / settings["PIN_ORDER_FILE"])
    lef = Lef(arguments.lef)
    netlist = Def(arguments.netlist_def)
    reference = {}
    for name, (master, _) in netlist.components.items():
        if master in lef.size and master not in lef.block:
            width, height = lef.size[master]
            reference[classify(name.replace("\\", ""), master)] = (
                reference.get(classify(name.replace("\\", ""), master), 0.0) + width * height)

    stages = []
    for item in arguments.defs:
        stage, _, path = item.partition("=")
        if not path:
            sys.exit(f"cell growth: give a stage DEF as STAGE=PATH, not '{item}'")
        layout = Def(path)
        checker = Checker(layout, lef, settings, pin_order, netlist, None)
        checker.tolerance = checker.tolerance_spares = checker.spread = 100.0
        with contextlib.redirect_stdout(io.StringIO()):
            checker.run()
        if not hasattr(checker, "block"):
            sys.exit(f"cell growth: {path}: no macro block found")
        regions = checker.regions()
        rows = {name: sum(max(0, min(r[2], box[2]) - max(r[0], box[0])) * max(0, min(r[3], box[3]) - max(r[1], box[1]))
                          for r in checker.rows) for name, box in regions.items()}
        rows["all rows"] = sum((r[2] - r[0]) * (r[3] - r[1]) for r in checker.rows)
        area = {}
        for name, (master, placed) in layout.components.items():
            if master not in lef.size or master in lef.block or placed is None:
                continue
            box = box_of(placed, lef.size[master], layout.units)
            size = (box[2] - box[0]) * (box[3] - box[1])
            label = classify(name.replace("\\", ""), master)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            region = next((n for n, r in regions.items() if r[0] <= x < r[2] and r[1] <= y < r[3]), None)
            for key in ((label, region), (label, "all rows")):
                if key[1] is not None:
                    area[key] = area.get(key, 0.0) + size
        stages.append((stage, area, rows, layout.units))

    units = stages[0][3]
    scale = float(units * units)
    labels = [label for label, _, _ in CLASSES]
    print("standard-cell area in um2 by class; the netlist column is the swapped netlist before placement")
    print(f"{'class':<22} {'netlist':>9} " + " ".join(f"{stage:>10}" for stage, _, _, _ in stages))
    for label in labels:
        values = [area.get((label, "all rows"), 0.0) / scale for _, area, _, _ in stages]
        if not any(values) and not reference.get(label):
            continue
        print(f"{label:<22} {reference.get(label, 0.0):>9.0f} " + " ".join(f"{v:>10.0f}" for v in values))
    print("density of the rows by region in percent, fill left out")
    regions = list(stages[0][2])
    print(f"{'region':<22} " + " ".join(f"{stage:>10}" for stage, _, _, _ in stages))
    for region in regions:
        values = []
        for _, area, rows, _ in stages:
            cells = sum(v for (label, where), v in area.items() if where == region and label != "fill")
            values.append(100.0 * cells / rows[region] if rows[region] else 0.0)
        print(f"{region:<22} " + " ".join(f"{v:>10.1f}" for v in values))
    print("density of the rows by region in percent, fill and decaps left out")
    print(f"{'region':<22} " + " ".join(f"{stage:>10}" for stage, _, _, _ in stages))
    for region in regions:
        values = []
        for _, area, rows, _ in stages:
            cells = sum(v for (label, where), v in area.items() if where == region and label not in ("fill", "decaps"))
            values.append(100.0 * cells / rows[region] if rows[region] else 0.0)
        print(f"{region:<22} " + " ".join(f"{v:>10.1f}" for v in values))
    print("growth by class and region in um2, last stage against the first")
    first, last = stages[0][1], stages[-1][1]
    print(f"{'class':<22} " + " ".join(f"{r:>12}" for r in regions))
    for label in labels:
        values = [(last.get((label, r), 0.0) - first.get((label, r), 0.0)) / scale for r in regions]
        if any(abs(v) >= 1 for v in values):
            print(f"{label:<22} " + " ".join(f"{v:>12.0f}" for v in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
