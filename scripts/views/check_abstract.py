#!/usr/bin/env python3
"""Holds the abstract LEF of the block to the pins and outline of its routed DEF."""

import argparse
import re
import sys
from fractions import Fraction


class ParseError(Exception):
    pass


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (section, section), text, re.S | re.M)
    if not match:
        raise ParseError(f"DEF has no {section} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


# DEF orientations as (x, y) -> (x', y') about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, place, orient):
    x1, y1, x2, y2 = rect
    corners = [ORIENTATIONS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(x for x, _ in corners)
    ys = sorted(y for _, y in corners)
    return (xs[0] + place[0], ys[0] + place[1], xs[1] + place[0], ys[1] + place[1])


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not die or not design:
        raise ParseError("DEF lacks DESIGN, UNITS or a rectangular DIEAREA")
    scale = int(units.group(1))
    die = tuple(Fraction(int(value), scale) for value in die.groups())
    pins = {}
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            raise ParseError(f"DEF pin statement not understood: {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" or word == "PORT":
                index += 1
            elif word in ("NET", "SPECIAL"):
                index += 2 if word == "NET" else 1
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                values = words[index + 2:index + 10]
                if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise ParseError(f"DEF pin {name}: layer shape not understood")
                rect = tuple(Fraction(int(value), scale) for value in (values[1], values[2], values[5], values[6]))
                pending.append((words[index + 1], rect))
                index += 10
            elif word in ("FIXED", "PLACED", "COVER"):
                values = words[index + 1:index + 6]
                if values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                    raise ParseError(f"DEF pin {name}: placement not understood")
                place = (Fraction(int(values[1]), scale), Fraction(int(values[2]), scale))
                for layer, rect in pending:
                    pin["shapes"].add((layer, placed_rect(rect, place, values[4])))
                pending = []
                index += 6
            else:
                raise ParseError(f"DEF pin {name}: '{word}' not understood")
        if pending:
            raise ParseError(f"DEF pin {name} has shapes without a placement")
        pins[name] = pin
    return design.group(1), die, pins


def lef_rect(words, name):
    if len(words) != 5 or words[0] != "RECT":
        raise ParseError(f"LEF {name}: '{' '.join(words)}' is not a plain RECT")
    return tuple(Fraction(value) for value in words[1:])


def read_lef(path, top):
    text = re.sub(r"#.*", "", open(path).read())
    macro = re.search(r"^\s*MACRO %s\s*\n(.*?)^\s*END %s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not macro:
        raise ParseError(f"LEF has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ParseError(f"LEF macro {top} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    origin = (Fraction(origin.group(1)), Fraction(origin.group(2))) if origin else (Fraction(0), Fraction(0))
    # The macro's CLASS stands ahead of its pins, whose ports may have a CLASS of their own.
    first_pin = re.search(r"^\s*(PIN|OBS)\b", body, re.M)
    header = body[:first_pin.start()] if first_pin else body
    macro_class = re.search(r"^\s*CLASS ([^;]*);", header, re.M)
    macro_class = " ".join(macro_class.group(1).split()) if macro_class else None
    pins = {}
    obstructions = set()
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        in_port = False
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                in_port = words[0] == "PORT"
                layer = None
                words = words[1:]
            if not words:
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port:
                if layer is None:
                    raise ParseError(f"LEF pin {name}: shape before any LAYER")
                pin["shapes"].add((layer, lef_rect(words, f"pin {name}")))
        pins[name] = pin
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for statement in obs.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif layer is None:
                raise ParseError("LEF obstruction before any LAYER")
            else:
                obstructions.add((layer, lef_rect(words, "obstruction")))
    size = (Fraction(size.group(1)), Fraction(size.group(2)))
    return {"size": size, "origin": origin, "class": macro_class, "pins": pins, "obstructions": obstructions}


def microns(value):
    return f"{float(value):.3f}"


def check(lef_path, def_path, top, reserved_layers):
    design, die, def_pins = read_def(def_path)
    lef = read_lef(lef_path, top)
    if lef["origin"] != (0, 0):
        raise ParseError(f"LEF macro {top} has an origin other than 0 0")
    size = lef["size"]
    lef_pins = lef["pins"]
    obstructions = lef["obstructions"]
    faults = []

    # outline
    if design != top:
        faults.append(f"DEF design is {design}, not {top}")
    if die[:2] != (0, 0) or (die[2], die[3]) != size:
        faults.append(f"LEF size {microns(size[0])} x {microns(size[1])} differs from the DEF's die "
                      f"({', '.join(microns(value) for value in die)})")

    # pins in both views
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin = def_pins[name]
        lef_pin = lef_pins[name]
        for field in ("direction", "use"):
            if def_pin[field] != lef_pin[field]:
                faults.append(f"pin {name}: {field} {lef_pin[field]} in the LEF, {def_pin[field]} in the DEF")
        for layer, rect in sorted(def_pin["shapes"] - lef_pin["shapes"]):
            faults.append(f"pin {name}: DEF shape on {layer} at ({', '.join(microns(v) for v in rect)}) "
                          "is not in the LEF")
        for layer, rect in sorted(lef_pin["shapes"] - def_pin["shapes"]):
            faults.append(f"pin {name}: LEF shape on {layer} at ({', '.join(microns(v) for v in rect)}) "
                          "is not in the DEF")

    # signal pins on the north edge
    signal_pins = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in sorted(signal_pins):
        shapes = lef_pins[name]["shapes"]
        if not shapes:
            faults.append(f"pin {name} has no shape")
        for layer, rect in sorted(shapes):
            if rect[3] != size[1] or rect[0] < 0 or rect[2] > size[0]:
                faults.append(f"pin {name} on {layer} is not on the north edge "
                              f"(top at {microns(rect[3])}, edge at {microns(size[1])})")

    # supplies
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in lef_pins.items() if pin["use"] == use and pin["shapes"]]
        if not supplies:
            faults.append(f"the LEF has no {use.lower()} pin with a shape")

    # layers left to the top level
    for layer in reserved_layers:
        for name, pin in sorted(lef_pins.items()):
            if any(shape_layer == layer for shape_layer, _ in pin["shapes"]):
                faults.append(f"pin {name} has a shape on {layer}")
        if any(shape_layer == layer for shape_layer, _ in obstructions):
            faults.append(f"the LEF has an obstruction on {layer}")

    return faults, len(def_pins), len(signal_pins)


def shown(value):
    if isinstance(value, tuple):
        return " ".join(microns(part) for part in value)
    return str(value)


def compare_reference(lef, reference):
    """Pins and outline of the abstract against those of a reference abstract, such as the released one."""
    faults = []

    # outline
    for key, keyword in (("class", "CLASS"), ("size", "SIZE"), ("origin", "ORIGIN")):
        if lef[key] != reference[key]:
            faults.append(f"{keyword} {shown(lef[key])} differs from the reference LEF's {shown(reference[key])}")
    layers = {layer for layer, _ in lef["obstructions"]}
    reference_layers = {layer for layer, _ in reference["obstructions"]}
    for layer in sorted(reference_layers - layers):
        faults.append(f"the reference LEF has an obstruction on {layer}, the LEF has none")
    for layer in sorted(layers - reference_layers):
        faults.append(f"the LEF has an obstruction on {layer}, the reference LEF has none")

    # pins
    pins = lef["pins"]
    reference_pins = reference["pins"]
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} of the reference LEF is missing from the LEF")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} of the LEF is not in the reference LEF")
    for name in sorted(set(pins) & set(reference_pins)):
        pin = pins[name]
        reference_pin = reference_pins[name]
        for field in ("direction", "use"):
            if pin[field] != reference_pin[field]:
                faults.append(f"pin {name}: {field} {pin[field]} in the LEF, {reference_pin[field]} in the reference LEF")
        for layer, rect in sorted(reference_pin["shapes"] - pin["shapes"]):
            faults.append(f"pin {name}: reference shape on {layer} at ({', '.join(microns(v) for v in rect)}) "
                          "is not in the LEF")
        for layer, rect in sorted(pin["shapes"] - reference_pin["shapes"]):
            faults.append(f"pin {name}: LEF shape on {layer} at ({', '.join(microns(v) for v in rect)}) "
                          "is not in the reference LEF")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reserved-layer", action="append", required=True,
                        help="layer on which the abstract may hold no shape")
    parser.add_argument("--reference-lef", help="abstract whose pins and outline the LEF must keep")
    args = parser.parse_args()
    try:
        faults, pins, signals = check(args.lef, args.def_file, args.top, args.reserved_layer)
        if args.reference_lef:
            faults += compare_reference(read_lef(args.lef, args.top), read_lef(args.reference_lef, args.top))
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"abstract check: cannot run: {error}")
        return 2
    for fault in faults:
        print(fault)
    if faults:
        print(f"abstract check: FAIL, {len(faults)} faults")
        return 1
    print(f"abstract check: pass, {pins} pins ({signals} signal pins on the north edge), "
          f"nothing on {' '.join(args.reserved_layer)}"
          + (f", pins and outline as in {args.reference_lef}" if args.reference_lef else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
