"""Applies a metal-change patch (pin and splice lines) to a flat gate-level netlist.

Every other statement of the netlist is kept as written, so the result differs from its source only
in the patched connections and the new nets' declarations. The patch is refused, and nothing is
written, when a line names a missing instance or pin, an existing net that is not in the netlist, a
new net without the eco2_ prefix, a spliced instance that is no scan flop, or when a net ends with
two drivers or a new net with a load but no driver.
"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import netlist as gate_netlist  # noqa: E402

NEW_NET_PREFIX = "eco2_"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class PatchError(Exception):
    pass


def read_patch(path):
    """The patch's pin lines as (instance, pin, net or None) and its splice lines as (instance, chain)."""
    pins, splices = [], []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "pin" and len(words) == 4:
            pins.append((words[1], words[2], None if words[3] == "-" else words[3], number))
        elif words[0] == "splice" and len(words) == 3 and words[2].isdigit():
            splices.append((words[1], int(words[2]), number))
        else:
            raise PatchError(f"{path}:{number}: unparsed line: {raw.strip()}")
    return pins, splices


def driver_map(netlist, liberty):
    drivers = {}
    for instance in netlist.instances.values():
        cell = liberty.get(instance.cell)
        for pin, net in instance.pins.items():
            if cell is not None and cell.direction(pin) == "output":
                drivers[net] = instance
    return drivers


def translate_nets(pins, source, target, liberty):
    """Patch lines whose nets the target netlist lacks, or drives otherwise than the source netlist,
    moved to the net of the target that the source's buffers and inverters trace back to. A trace that
    passes an odd number of inverters ends on the inverted net, which the caller must add."""
    source_drivers = driver_map(source, liberty)
    target_drivers = driver_map(target, liberty)
    target_nets = set(target.inputs)
    for instance in target.instances.values():
        target_nets.update(instance.pins.values())

    def same(net):
        if net not in target_nets:
            return False
        if net in target.inputs:
            return True
        return (net in source_drivers and net in target_drivers
                and source_drivers[net].name == target_drivers[net].name)

    translated, notes = [], []
    for instance_name, pin, net, number in pins:
        if net is None or net.startswith(NEW_NET_PREFIX) or same(net):
            translated.append((instance_name, pin, net, number))
            continue
        trace, inverted = net, False
        while not same(trace):
            driver = source_drivers.get(trace)
            cell = liberty.get(driver.cell) if driver else None
            if cell is None or not (cell.is_buffer() or cell.is_inverter()):
                raise PatchError(f"line {number}: {net} traces to {trace}, which the target netlist lacks")
            inverted ^= cell.is_inverter()
            trace = driver.pins[cell.inputs[0]]
        if inverted:
            raise PatchError(f"line {number}: {net} traces to the inverse of {trace}")
        notes.append(f"{net} -> {trace}")
        translated.append((instance_name, pin, trace, number))
    return translated, sorted(set(notes))


def reference(name, vectors):
    """A net name as the netlist writes it: a bit of a declared vector plainly, others escaped."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in vectors:
        return name
    if SIMPLE_NAME.match(name):
        return name
    return f"\\{name} "


STATEMENT = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?:,|$)", re.S)


def apply_patch(text, netlist, liberty, pins, splices):
    """The patched text, and a report of the changed nets as {net: (pins before, pins after)}."""
    vectors = set(re.findall(r"^\s*(?:input|output|wire)\s*\[\s*\d+\s*:\s*\d+\s*\]\s*(\S+)\s*;", text, re.M))
    known_nets = set()
    for instance in netlist.instances.values():
        known_nets.update(instance.pins.values())
    known_nets.update(netlist.inputs)
    known_nets.update(netlist.outputs)
    declared = set(re.findall(r"^\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    declared = {name.lstrip("\\") for name in declared}

    # the connections after the change, instance by instance
    changes = {}
    for instance_name, pin, net, number in pins:
        instance = netlist.instances.get(instance_name)
        if instance is None:
            raise PatchError(f"line {number}: no instance {instance_name}")
        cell = liberty.get(instance.cell)
        if cell is None or cell.direction(pin) is None:
            raise PatchError(f"line {number}: {instance_name} ({instance.cell}) has no pin {pin}")
        if net is not None and net not in known_nets and not net.startswith(NEW_NET_PREFIX):
            raise PatchError(f"line {number}: {net} is neither a net of the netlist nor a new {NEW_NET_PREFIX} net")
        if net is not None and net in known_nets and net.startswith(NEW_NET_PREFIX):
            raise PatchError(f"line {number}: new net {net} already exists")
        if (instance_name, pin) in {(name, pin_name) for name, pin_name, _ in changes.get(instance_name, [])}:
            raise PatchError(f"line {number}: {instance_name}/{pin} is set twice")
        changes.setdefault(instance_name, []).append((instance_name, pin, net))
    for instance_name, chain, number in splices:
        instance = netlist.instances.get(instance_name)
        if instance is None or "SCD" not in instance.pins and instance.cell.find("sdf") < 0:
            raise PatchError(f"line {number}: splice of {instance_name}, which is no scan flop")

    # nets before and after, with their drivers
    before = {}
    after = {}
    for instance in netlist.instances.values():
        cell = liberty.get(instance.cell)
        for pin, net in instance.pins.items():
            before.setdefault(net, []).append((instance.name, pin))
    connections = {name: dict(instance.pins) for name, instance in netlist.instances.items()}
    for instance_name, entries in changes.items():
        for _, pin, net in entries:
            if net is None:
                connections[instance_name].pop(pin, None)
            else:
                connections[instance_name][pin] = net
    drivers = {}
    for name, pins_of in connections.items():
        cell = liberty.get(netlist.instances[name].cell)
        for pin, net in pins_of.items():
            after.setdefault(net, []).append((name, pin))
            if cell is not None and cell.direction(pin) == "output":
                drivers.setdefault(net, []).append((name, pin))
    for port in netlist.inputs:
        drivers.setdefault(port, []).append(("<port>", port))
    for net, found in drivers.items():
        if len(found) > 1:
            raise PatchError(f"net {net} has {len(found)} drivers: {found}")
    for net in after:
        if net.startswith(NEW_NET_PREFIX) and net not in drivers:
            raise PatchError(f"new net {net} has loads but no driver")
    changed = {net for net in set(before) | set(after)
               if sorted(before.get(net, [])) != sorted(after.get(net, []))}
    report = {net: (len(before.get(net, [])), len(after.get(net, []))) for net in changed}

    # rewrite the changed statements
    def rewrite(match):
        indent, cell_name, name_text, body = match.groups()
        name = name_text.strip().lstrip("\\")
        if name not in changes:
            return match.group(0)
        order = [connection.group(1) for connection in CONNECTION.finditer(body)]
        for pin in connections[name]:
            if pin not in order:
                order.append(pin)
        parts = [f".{pin}({reference(connections[name][pin], vectors)})" for pin in order if pin in connections[name]]
        return f"{indent}{cell_name} {name_text.strip()}{' ' if name_text.startswith(chr(92)) else ''} (" + \
            ",\n    ".join(parts) + ");"

    text = STATEMENT.sub(rewrite, text)
    new_nets = sorted(net for net in after if net.startswith(NEW_NET_PREFIX) and net not in declared)
    declarations = "".join(f" wire {reference(net, vectors)};\n" for net in new_nets)
    first_instance = next(match for match in STATEMENT.finditer(text) if match.group(2) not in KEYWORDS)
    text = text[:first_instance.start()] + declarations + text[first_instance.start():]
    return text, report


def read_instances(path):
    """The netlist's instances and ports; its assign statements (scan outputs) are left out of the
    reading, and stay in the text that is patched."""
    text = Path(path).read_text()
    kept = re.sub(r"^\s*assign\s[^;]*;", "", text, flags=re.M)
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as copy:
        copy.write(kept)
    try:
        return gate_netlist.read_verilog(copy.name)
    finally:
        Path(copy.name).unlink()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="changed nets with their pin counts before and after")
    parser.add_argument("--translated", help="write the patch as applied, with the traced nets, to this file")
    parser.add_argument("--source", help="the netlist whose names the patch uses, when --netlist is an "
                        "earlier stage of the same layout: nets that the earlier stage lacks are traced "
                        "back through the source's buffers")
    arguments = parser.parse_args()

    liberty = gate_netlist.read_liberty(arguments.liberty)
    netlist = read_instances(arguments.netlist)
    pins, splices = read_patch(arguments.patch)
    try:
        if arguments.source:
            source = read_instances(arguments.source)
            pins, notes = translate_nets(pins, source, netlist, liberty)
            for note in notes:
                print(f"traced: {note}")
        text, report = apply_patch(Path(arguments.netlist).read_text(), netlist, liberty, pins, splices)
    except PatchError as error:
        print(f"patch refused: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    if arguments.translated:
        lines = [f"pin {name} {pin} {net if net is not None else '-'}" for name, pin, net, _ in pins]
        lines += [f"splice {name} {chain}" for name, chain, _ in splices]
        Path(arguments.translated).write_text(
            f"# {arguments.patch} as applied to {arguments.netlist}, written by scripts/eco2/patch_netlist.py\n"
            + "\n".join(lines) + "\n")
    lines = [f"{net}\t{count_before}\t{count_after}" for net, (count_before, count_after) in sorted(report.items())]
    if arguments.report:
        Path(arguments.report).write_text("net\tpins_before\tpins_after\n" + "\n".join(lines) + "\n")
    print(f"patch: {len(pins)} pin lines, {len(splices)} splices, {len(report)} changed nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
