"""Applies a metal-change patch's pin lines to a DEF in openroad's Python, for the sign-off's logic
checks of a patched placement: connections change, wires stay as they were.

Run as: openroad -python -exit scripts/eco2/apply_patch_def.py, with PATCH_LEFS, PATCH_DEF_IN,
PATCH_FILE and PATCH_DEF_OUT set, and PATCH_CHANGED_OUT for the list of the nets whose pins changed.
"""

import os
import sys

import odb
from openroad import Design, Tech


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


tech = Tech()
for lef in os.environ["PATCH_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["PATCH_DEF_IN"])
block = design.getBlock()

failures = 0
lines = 0
changed = []
for number, raw in enumerate(open(os.environ["PATCH_FILE"]), 1):
    words = raw.split("#", 1)[0].split()
    if not words or words[0] == "splice":
        continue
    if words[0] != "pin" or len(words) != 4:
        print(f"line {number}: unparsed: {raw.strip()}")
        failures += 1
        continue
    _, instance_name, pin, net_name = words
    instance = block.findInst(instance_name) or block.findInst(escaped(instance_name))
    terminal = instance.findITerm(pin) if instance else None
    if terminal is None:
        print(f"line {number}: no pin {instance_name}/{pin}")
        failures += 1
        continue
    if terminal.getNet():
        changed.append(terminal.getNet().getName())
        terminal.disconnect()
    if net_name != "-":
        net = block.findNet(net_name) or block.findNet(escaped(net_name))
        if net is None:
            if not net_name.startswith("eco2_"):
                print(f"line {number}: no net {net_name}")
                failures += 1
                continue
            net = odb.dbNet_create(block, net_name)
        terminal.connect(net)
        changed.append(net.getName())
    lines += 1

if failures:
    print(f"patch refused: {failures} lines")
    sys.exit(1)
odb.write_def(block, os.environ["PATCH_DEF_OUT"])
if os.environ.get("PATCH_CHANGED_OUT"):
    with open(os.environ["PATCH_CHANGED_OUT"], "w") as file:
        file.write("\n".join(sorted(set(changed))) + "\n")
print(f"patch: {lines} pin lines applied")
