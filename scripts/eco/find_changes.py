#!/usr/bin/env python3
"""Changed logic between two syntheses, and the ECO plan that copies it into the routed netlist."""

import argparse
import hashlib
import subprocess
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Instance, Netlist, NetlistError, Terms, evaluate, read_liberty, read_verilog  # noqa: E402

PREFIX = "eco1_"
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
BIAS = {}


class Design:
    """A netlist with its drivers, loads and the structural hash of every net."""

    def __init__(self, netlist, cells, name):
        self.name = name
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name in netlist.inputs:
            self.driver[name] = ("port", name)
        for instance in netlist.instances.values():
            cell = self.cell_of(instance)
            for pin, net in instance.pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"{netlist.name}: {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                else:
                    raise NetlistError(f"{netlist.name}: {instance.cell} has no pin {pin}")
        self.hashes = {}
        self.signatures = {}

    def cell_of(self, instance):
        if instance.cell not in self.cells:
            raise NetlistError(f"{self.netlist.name}: no Liberty cell {instance.cell}")
        return self.cells[instance.cell]

    def is_leaf(self, instance):
        cell = self.cell_of(instance)
        return cell.sequential or any(output not in cell.functions for output in cell.outputs)

    def transparent(self, instance):
        cell = self.cell_of(instance)
        return cell.is_buffer()

    def source(self, net):
        """The net behind any buffers and inverter pairs."""
        seen = 0
        while net in self.driver and self.driver[net][0] != "port":
            instance = self.netlist.instances[self.driver[net][0]]
            cell = self.cell_of(instance)
            if cell.is_buffer():
                net = instance.pins[cell.inputs[0]]
            elif cell.is_inverter() and self.inverted(instance.pins.get(cell.inputs[0])) is not None:
                net = self.inverted(instance.pins[cell.inputs[0]])
            else:
                break
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{self.netlist.name}: buffer loop at {net}")
        return net

    def inverted(self, net):
        """Input of the inverter that drives a net, behind buffers, or None."""
        while net in self.driver and self.driver[net][0] != "port":
            instance = self.netlist.instances[self.driver[net][0]]
            cell = self.cell_of(instance)
            if cell.is_buffer():
                net = instance.pins[cell.inputs[0]]
            elif cell.is_inverter():
                return instance.pins.get(cell.inputs[0])
            else:
                return None
        return None

    def describe(self, net):
        """Leaf description of a net, or None for a gate output."""
        net = self.source(net)
        if re.fullmatch(r"1'b[01]", net):
            return ("const", net[-1])
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if name == "port":
            return ("port", pin)
        instance = self.netlist.instances[name]
        tie = self.cell_of(instance).is_tie()
        if tie is not None:
            return ("const", tie)
        if self.is_leaf(instance):
            return ("leaf", name, pin)
        return None

    def hash(self, net):
        """Structural hash: leaves by name, gates by cell type without drive strength, buffers transparent,
        swappable inputs unordered."""
        net = self.source(net)
        if net in self.hashes:
            return self.hashes[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.hashes:
                pending.pop()
                continue
            leaf = self.describe(current)
            if leaf is not None:
                self.hashes[current] = digest(repr(leaf))
                pending.pop()
                continue
            instance = self.netlist.instances[self.driver[current][0]]
            cell = self.cell_of(instance)
            inputs = [self.source(instance.pins[pin]) if pin in instance.pins else "1'b0" for pin in cell.inputs]
            missing = [each for each in inputs if each not in self.hashes]
            if missing:
                if len(pending) > 200000:
                    raise NetlistError(f"{self.netlist.name}: combinational loop near {current}")
                pending.extend(missing)
                continue
            by_pin = dict(zip(cell.inputs, inputs))
            groups = [sorted(self.hashes[by_pin[pin]] for pin in group) for group in cell.symmetric_groups()]
            base = re.sub(r"_\d+$", "", instance.cell)
            self.hashes[current] = digest(repr((base, self.driver[current][1], groups)))
            pending.pop()
        return self.hashes[net]

    def signature(self, net):
        """Values of a net under random values of the leaves, one bit a pattern: nets of one function have
        one signature, whatever their structure."""
        net = self.source(net)
        if net in self.signatures:
            return self.signatures[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.signatures:
                pending.pop()
                continue
            leaf = self.describe(current)
            if leaf is not None:
                if leaf[0] == "const":
                    value = MASK if leaf[1] == "1" else 0
                else:
                    value = leaf_value(self, leaf)
                self.signatures[current] = value
                pending.pop()
                continue
            instance = self.netlist.instances[self.driver[current][0]]
            cell = self.cell_of(instance)
            inputs = [self.source(instance.pins[pin]) if pin in instance.pins else "1'b0" for pin in cell.inputs]
            missing = [each for each in inputs if each not in self.signatures]
            if missing:
                pending.extend(missing)
                continue
            values = {pin: self.signatures[each] for pin, each in zip(cell.inputs, inputs)}
            pin = self.driver[current][1]
            self.signatures[current] = evaluate(cell.functions[pin], values, MASK)
            pending.pop()
        return self.signatures[net]

    def endpoints(self):
        """{(instance, pin) or ("port", name): net} for every input of a register, clock gate or macro except
        clocks, and every output port."""
        ends = {}
        for instance in self.netlist.instances.values():
            if not self.is_leaf(instance) or self.cell_of(instance).is_tie() is not None:
                continue
            cell = self.cell_of(instance)
            for pin, net in instance.pins.items():
                if cell.direction(pin) == "input" and pin.split("[")[0] not in cell.clocks:
                    ends[(instance.name, pin)] = net
        for name in self.netlist.outputs:
            ends[("port", name)] = name
        return ends


class Oracle:
    """Whether two nets compute the same function. Equal structure decides at once, and unequal signatures
    too. An equal signature of unequal structure is a claim: the solver refutes the small ones that are
    false, and the plan is drawn again without them; the rest, mostly the restructured datapath, only the
    equivalence check of the finished netlist proves."""

    def __init__(self, refuted, proved):
        self.refuted = refuted
        self.proved = proved
        self.claims = set()

    def same(self, first, first_net, second, second_net, proof=False):
        """With proof, an equal signature counts only once the solver has proved it."""
        first_net, second_net = first.source(first_net), second.source(second_net)
        if first.hash(first_net) == second.hash(second_net):
            return True
        if first.signature(first_net) != second.signature(second_net):
            return False
        key = (first.name, first_net, second.name, second_net)
        if key in self.refuted:
            return False
        self.claims.add(key)
        return key in self.proved or not proof


CONE_SIZES = {}


def cone_size(design, net, limit):
    """Gates in a net's cone, counted up to the limit."""
    key = (design.name, net, limit)
    if key not in CONE_SIZES:
        CONE_SIZES[key] = count_cone(design, net, limit)
    return CONE_SIZES[key]


def count_cone(design, net, limit):
    seen = set()
    pending = [design.source(net)]
    while pending and len(seen) <= limit:
        current = design.source(pending.pop())
        if current in seen or design.describe(current) is not None:
            continue
        seen.add(current)
        instance = design.netlist.instances[design.driver[current][0]]
        pending.extend(instance.pins[pin] for pin in design.cell_of(instance).inputs if pin in instance.pins)
    return len(seen)


def refute(designs, claims, folder, limit, timeout_ms):
    """Claims whose cones together hold at most limit gates, put to the solver: those it shows false.
    An unknown answer leaves the claim to the final proof."""
    small = sorted(claim for claim in claims
                   if cone_size(designs[claim[0]], claim[1], limit) + cone_size(designs[claim[2]], claim[3], limit)
                   <= limit)
    if not small:
        return set(), set(), 0
    lines = [f"(set-option :timeout {timeout_ms})"]
    leaves = {}
    defined = set()

    def term(design, net):
        net = design.source(net)
        pending = [net]
        while pending:
            current = pending[-1]
            key = (design.name, current)
            if key in defined:
                pending.pop()
                continue
            name = f"|{design.name}:{current}|"
            leaf = design.describe(current)
            if leaf is not None:
                if leaf[0] == "const":
                    body = "true" if leaf[1] == "1" else "false"
                else:
                    identity, inverted = leaf_identity(design, leaf)
                    if identity not in leaves:
                        leaves[identity] = f"leaf{len(leaves)}"
                        lines.append(f"(declare-const {leaves[identity]} Bool)")
                    body = f"(not {leaves[identity]})" if inverted else leaves[identity]
            else:
                instance = design.netlist.instances[design.driver[current][0]]
                cell = design.cell_of(instance)
                inputs = [design.source(instance.pins[pin]) if pin in instance.pins else "1'b0"
                          for pin in cell.inputs]
                missing = [each for each in inputs if (design.name, each) not in defined]
                if missing:
                    pending.extend(missing)
                    continue
                values = {pin: f"|{design.name}:{each}|" for pin, each in zip(cell.inputs, inputs)}
                body = evaluate(cell.functions[design.driver[current][1]], values, algebra=Terms())
            lines.append(f"(define-fun {name} () Bool {body})")
            defined.add(key)
            pending.pop()
        return f"|{design.name}:{net}|"

    for first, first_net, second, second_net in small:
        a, b = term(designs[first], first_net), term(designs[second], second_net)
        lines.append(f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)")
    path = Path(folder) / "claims.smt2"
    path.write_text("\n".join(line.replace("1'b0", "const0").replace("1'b1", "const1") for line in lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(path)], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(small) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise NetlistError(f"solver gave {len(answers)} answers to {len(small)} claims: {result.stderr[:200]}")
    return ({claim for claim, answer in zip(small, answers) if answer == "sat"},
            {claim for claim, answer in zip(small, answers) if answer == "unsat"}, len(small))


def leaf_identity(design, leaf):
    inverted = False
    if leaf[0] == "leaf":
        cell = design.cell_of(design.netlist.instances[leaf[1]])
        function = cell.functions.get(leaf[2], "").strip()
        if function in ("IQ", "IQN"):
            inverted = function == "IQN"
            leaf = ("leaf", leaf[1], "IQ")
    return repr(leaf), inverted


def leaf_value(design, leaf):
    """Random value of a leaf; a register's inverted output is the complement of its true one. A biased
    bit takes its given value in every other pattern."""
    inverted = False
    bit_name = leaf[1]
    if leaf[0] == "leaf":
        cell = design.cell_of(design.netlist.instances[leaf[1]])
        function = cell.functions.get(leaf[2], "").strip()
        if function in ("IQ", "IQN"):
            leaf = ("leaf", leaf[1], "IQ")
            inverted = function == "IQN"
        bit_name = leaf[1].split("$")[0]
    value = random_bits(repr(leaf))
    if bit_name in BIAS:
        chosen, bit = BIAS[bit_name]
        value = (value & ~chosen) | (chosen if bit else 0)
    return MASK ^ value if inverted else value


def random_bits(text):
    return int(hashlib.sha256(text.encode()).hexdigest() * (PATTERNS // 256 + 1), 16) & MASK


def set_bias(groups):
    """Groups of NAME=VALUE settings, joined by commas: each group holds its buses at their values in a
    random half of the patterns of its own, so that conditions of one group meet while separate groups
    stay unrelated."""
    BIAS.clear()
    for group in groups:
        chosen = random_bits("bias " + group)
        for setting in group.split(","):
            name, _, value = setting.partition("=")
            number = int(value, 0)
            if name in BIAS:
                raise NetlistError(f"bias: {name} is given twice")
            BIAS[name] = (chosen, number & 1)
            for bit in range(max(number.bit_length(), 1) + 16):
                BIAS[f"{name}[{bit}]"] = (chosen, (number >> bit) & 1)


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:20]


def compare(old, new, oracle):
    """Ends whose function differs, ends only in the new design and ends only in the old."""
    old_ends, new_ends = old.endpoints(), new.endpoints()
    changed = sorted(end for end in new_ends if end in old_ends
                     and not oracle.same(old, old_ends[end], new, new_ends[end], proof=False))
    added = sorted(end for end in new_ends if end not in old_ends)
    removed = sorted(end for end in old_ends if end not in new_ends)
    return changed, added, removed


def nets_by_signature(design):
    """{signature: [nets]} of every net that no buffer or inverter pair drives."""
    found = defaultdict(list)
    for net in design.driver:
        if design.source(net) == net:
            found[design.signature(net)].append(net)
    return found


class Plan:
    """The edit of the routed netlist that gives the new synthesis.

    The changed cones of the two syntheses are walked together from each changed end. Where both sides
    have a gate of the same type, the old gate is kept and only the inputs that differ are rewired; such
    a gate is changed in place only if every load it has is changed the same way, or else its new
    counterpart is copied. Any input that the released logic already computes is taken from the routed
    netlist's net of the same function."""

    def __init__(self, old, new, routed, oracle):
        self.old, self.new, self.routed = old, new, routed
        self.oracle = oracle
        self.by_signature = nets_by_signature(old)
        self.routed_signatures = None
        self.cells = {}
        self.rewires = {}
        self.expected = {}
        self.counterpart = {}
        self.modified = set()
        self.reused = {}
        self.found_by_signature = []
        self.old_fanout = fanout_behind_buffers(old)

    def same(self, old_net, new_net, proof=True):
        return self.oracle.same(self.old, old_net, self.new, new_net, proof)

    # walking the cones together

    def matchable(self, old_net, new_net):
        if self.old.describe(old_net) is not None or self.new.describe(new_net) is not None:
            return False
        old_name, old_pin = self.old.driver[old_net]
        new_name, new_pin = self.new.driver[new_net]
        old_cell = self.old.netlist.instances[old_name].cell
        new_cell = self.new.netlist.instances[new_name].cell
        return re.sub(r"_\d+$", "", old_cell) == re.sub(r"_\d+$", "", new_cell) and old_pin == new_pin

    def child_pairs(self, old_net, new_net):
        """(old pin, old child, new child) for each input whose function differs."""
        return [(pin, old_child, new_child) for pin, old_child, new_child, equal in self.child_map(old_net, new_net)
                if not equal]

    def child_map(self, old_net, new_net):
        """(old pin, old child, new child, equal) for each input, swappable inputs matched by function first."""
        old_instance = self.old.netlist.instances[self.old.driver[old_net][0]]
        new_instance = self.new.netlist.instances[self.new.driver[new_net][0]]
        cell = self.old.cell_of(old_instance)
        pairs = []
        for group in cell.symmetric_groups():
            old_children = [(pin, self.old.source(old_instance.pins.get(pin, "1'b0"))) for pin in group]
            new_children = [self.new.source(new_instance.pins.get(pin, "1'b0")) for pin in group]
            unmatched = []
            for pin, child in old_children:
                for index, other in enumerate(new_children):
                    if self.same(child, other):
                        pairs.append((pin, child, new_children.pop(index), True))
                        break
                else:
                    unmatched.append((pin, child))
            pairs += [(pin, child, other, False) for (pin, child), other in zip(unmatched, new_children)]
        return pairs

    def walk(self, ends):
        """Old gate outputs met on both sides, with the new nets they meet."""
        pending = [(self.old.source(old_net), self.new.source(new_net)) for old_net, new_net in ends]
        seen = set()
        while pending:
            old_net, new_net = pending.pop()
            if (old_net, new_net) in seen:
                continue
            seen.add((old_net, new_net))
            if not self.matchable(old_net, new_net) or self.same(old_net, new_net):
                continue
            self.counterpart.setdefault(old_net, {})[self.new.signature(new_net)] = new_net
            name = self.old.driver[old_net][0]
            for pin, old_child, new_child, equal in self.child_map(old_net, new_net):
                self.expected.setdefault((name, pin), set()).add(
                    self.old.signature(old_child) if equal else self.new.signature(new_child))
                if not equal:
                    pending.append((old_child, new_child))

    def settle(self, end_targets):
        """Gates that can change in place: one counterpart, kept as they were by the layout, and every load
        changed along with them."""
        self.modified = {net for net, found in self.counterpart.items() if len(found) == 1 and self.kept(net)}
        while True:
            dropped = set()
            for net in self.modified:
                target = next(iter(self.counterpart[net]))
                for load, pin in self.old_fanout[net]:
                    if load == "port" or (load, pin) in end_targets:
                        if end_targets.get((load, pin)) != target:
                            dropped.add(net)
                            break
                        continue
                    instance = self.old.netlist.instances[load]
                    if self.old.is_leaf(instance) or self.old.cell_of(instance).is_tie() is not None:
                        dropped.add(net)
                        break
                    output = self.old.source(instance.pins[self.old.cell_of(instance).outputs[0]])
                    if output not in self.modified or self.expected.get((load, pin)) != {target}:
                        dropped.add(net)
                        break
            if not dropped:
                return
            self.modified -= dropped

    def kept(self, old_net):
        """Whether the routed netlist holds the old gate with its function and inputs; repair may have
        moved an inversion across it."""
        name, pin = self.old.driver[old_net]
        routed = self.routed.netlist.instances.get(name)
        if routed is None or pin not in routed.pins:
            return False
        if self.routed.signature(routed.pins[pin]) != self.old.signature(old_net):
            return False
        instance = self.old.netlist.instances[name]
        for group in self.old.cell_of(instance).symmetric_groups():
            wanted = sorted(self.old.signature(instance.pins.get(each, "1'b0")) for each in group)
            found = sorted(self.routed.signature(routed.pins.get(each, "1'b0")) for each in group)
            if wanted != found:
                return False
        return True

    # references to nets

    def routed_net(self, old_net):
        """The routed netlist's net of an old net: a port, the output of a register, macro or gate that
        kept its name and function, or else a routed gate output of the same function, since repair
        rebuilds some drivers from others. None if there is none."""
        leaf = self.old.describe(old_net)
        if leaf is not None and leaf[0] == "port":
            return leaf[1]
        if leaf is not None and leaf[0] == "const":
            return None
        name, pin = self.old.driver[self.old.source(old_net)]
        instance = self.routed.netlist.instances.get(name)
        wanted = self.old.signature(old_net)
        if instance is not None and pin in instance.pins and self.routed.signature(instance.pins[pin]) == wanted:
            return instance.pins[pin]
        if leaf is not None:
            return None
        for found in self.routed_by_signature().get(wanted, []):
            if self.oracle.same(self.old, old_net, self.routed, found, proof=True):
                self.found_by_signature.append((old_net, found))
                return found
        return None

    def routed_by_signature(self):
        if self.routed_signatures is None:
            self.routed_signatures = defaultdict(list)
            for net, (name, pin) in self.routed.driver.items():
                if name == "port" or self.routed.describe(net) is not None:
                    continue
                self.routed_signatures[self.routed.signature(net)].append(net)
        return self.routed_signatures

    def reference(self, new_net):
        """How a new net is reached: ("net", routed net), ("new", name), ("const", value)."""
        net = self.new.source(new_net)
        leaf = self.new.describe(net)
        if leaf is not None and leaf[0] == "const":
            return ("const", leaf[1])
        if leaf is not None and leaf[0] == "undriven":
            raise NetlistError(f"new netlist: {net} is undriven")
        # Every candidate is weighed, so that the solver sees all of them in one round.
        found = None
        for old_net in self.by_signature.get(self.new.signature(net), []):
            if old_net in self.modified or not self.same(old_net, net) or found is not None:
                continue
            routed = self.routed_net(old_net)
            if routed is not None:
                found = (old_net, routed)
        if found is not None:
            self.reused[net] = found
            return ("net", found[1])
        if leaf is not None and leaf[0] == "port":
            return ("net", leaf[1])
        if leaf is not None:
            if leaf[1] not in self.old.netlist.instances:
                return ("new", net)
            raise NetlistError(f"register or macro output {leaf[1]}/{leaf[2]} has no net in the routed netlist")
        self.copy(net)
        return ("new", PREFIX + net)

    def copy(self, net):
        name = self.new.driver[net][0]
        if PREFIX + name in self.cells:
            return
        instance = self.new.netlist.instances[name]
        cell = self.new.cell_of(instance)
        self.cells[PREFIX + name] = None
        pins = {}
        for pin in cell.inputs + cell.outputs:
            if pin not in instance.pins:
                continue
            if pin in cell.outputs:
                pins[pin] = ("new", PREFIX + self.new.source(instance.pins[pin]))
            else:
                pins[pin] = self.reference(instance.pins[pin])
        self.cells[PREFIX + name] = (instance.cell, pins)

    def routed_pin(self, instance_name, old_pin, old_child):
        """Pin of a routed gate that carries an old input: the same pin, or a swappable one that repair
        may have exchanged it with."""
        instance = self.routed.netlist.instances[instance_name]
        cell = self.routed.cell_of(instance)
        group = next(group for group in cell.symmetric_groups() if old_pin in group)
        wanted = self.old.signature(old_child)
        for pin in [old_pin] + [each for each in group if each != old_pin]:
            if pin in instance.pins and self.routed.signature(instance.pins[pin]) == wanted:
                return pin
        raise NetlistError(f"routed gate {instance_name}: no pin carries the old input {old_child} of {old_pin}")

    # the edit

    def build(self, changed, new_ends, old_ends):
        self.walk([(old_ends[end], new_ends[end]) for end in changed])
        targets = {end: self.new.signature(new_ends[end]) for end in changed}
        self.settle(targets)
        for end in changed:
            if self.old.source(old_ends[end]) in self.modified:
                continue
            if end[0] == "port":
                raise NetlistError(f"output port {end[1]} changed, which the ECO does not rewire")
            if end[0] not in self.routed.netlist.instances:
                raise NetlistError(f"changed end {end[0]}/{end[1]} is not in the routed netlist")
            self.rewires[end] = self.reference(new_ends[end])
        for old_net in sorted(self.modified):
            new_net = next(iter(self.counterpart[old_net].values()))
            name = self.old.driver[old_net][0]
            for pin, old_child, new_child in self.child_pairs(old_net, new_net):
                if old_child in self.modified and self.new.signature(new_child) in self.counterpart[old_child]:
                    continue
                self.rewires[(name, self.routed_pin(name, pin, old_child))] = self.reference(new_child)


def verify_routed(plan, flops, new_ends):
    """The routed netlist with the edit applied, simulated at random against the new synthesis: every end
    of the new synthesis must carry the same signature."""
    routed = plan.routed
    patched = Netlist(routed.netlist.name)
    patched.inputs = list(routed.netlist.inputs)
    patched.outputs = list(routed.netlist.outputs)
    for name, instance in routed.netlist.instances.items():
        patched.instances[name] = Instance(name, instance.cell, dict(instance.pins))

    def routed_name(reference):
        if reference[0] == "const":
            return f"1'b{reference[1]}"
        return reference[1]

    for (name, pin), reference in plan.rewires.items():
        patched.instances[name].pins[pin] = routed_name(reference)
    for name, (cell, pins) in list(plan.cells.items()) + list(flops.items()):
        patched.instances[name] = Instance(name, cell, {pin: routed_name(reference) for pin, reference in pins.items()})
    design = Design(patched, routed.cells, "edited")
    differ = []
    for end, new_net in new_ends.items():
        if end[0] == "port":
            key = end
            net = end[1]
        else:
            key = end
            if key[0] not in patched.instances or key[1] not in patched.instances[key[0]].pins:
                differ.append(end)
                continue
            net = patched.instances[key[0]].pins[key[1]]
        if design.signature(net) != plan.new.signature(new_net):
            differ.append(end)
    return differ


def layout_only_ends(old, routed):
    """Ends where the routed netlist already differs from the released synthesis, such as the scan
    outputs that the layout stitches; the edit leaves them as they are."""
    ends = []
    for end, net in old.endpoints().items():
        if end[0] == "port":
            routed_net = end[1]
        elif end[0] in routed.netlist.instances and end[1] in routed.netlist.instances[end[0]].pins:
            routed_net = routed.netlist.instances[end[0]].pins[end[1]]
        else:
            ends.append(end)
            continue
        if routed.signature(routed_net) != old.signature(net):
            ends.append(end)
    return ends


def fanout_behind_buffers(design):
    """{net: [(instance, pin)]} of each buffer-free net, the loads of its buffered copies included."""
    fanout = defaultdict(list)
    for net, loads in design.loads.items():
        source = design.source(net)
        for load in loads:
            instance = design.netlist.instances[load[0]]
            if design.transparent(instance):
                continue
            fanout[source].append(load)
    for name in design.netlist.outputs:
        fanout[design.source(name)].append(("port", name))
    return fanout


def write_plan(path, plan, flops, changed, added):
    """One Tcl list a line, read by the layout's ECO stage."""
    def ref(reference):
        return "{" + " ".join(reference[:2]) + "}"

    with open(path, "w") as out:
        out.write("# ECO plan, generated by scripts/eco/find_changes.py; do not edit\n")
        for end in changed:
            out.write(f"changed {{{end[0]}}} {{{end[1]}}}\n")
        for end in added:
            out.write(f"added {{{end[0]}}} {{{end[1]}}}\n")
        for name, (cell, pins) in sorted(plan.cells.items()):
            body = " ".join(f"{pin} {ref(reference)}" for pin, reference in sorted(pins.items()))
            out.write(f"cell {{{name}}} {cell} {{{body}}}\n")
        for name, (cell, pins) in sorted(flops.items()):
            body = " ".join(f"{pin} {ref(reference)}" for pin, reference in sorted(pins.items()))
            out.write(f"flop {{{name}}} {cell} {{{body}}}\n")
        for (instance, pin), reference in sorted(plan.rewires.items()):
            out.write(f"rewire {{{instance}}} {pin} {ref(reference)}\n")


def make_plan(old, new, routed, refuted, proved):
    oracle = Oracle(refuted, proved)
    changed, added, removed = compare(old, new, oracle)
    if removed:
        raise NetlistError(f"ends of the released synthesis missing in the new one: {removed[:5]}")
    old_ends, new_ends = old.endpoints(), new.endpoints()
    plan = Plan(old, new, routed, oracle)
    plan.build(changed, new_ends, old_ends)
    flops = {}
    for instance, pin in added:
        if instance == "port":
            raise NetlistError(f"new output port {pin}")
        flop = new.netlist.instances[instance]
        flops.setdefault(instance, (flop.cell, {}))[1][pin] = plan.reference(new_ends[(instance, pin)])
    for name, (cell, pins) in flops.items():
        flop = new.netlist.instances[name]
        for output in new.cells[cell].outputs:
            if output in flop.pins:
                pins[output] = ("new", new.source(flop.pins[output]))
        for clock in new.cells[cell].clocks:
            pins[clock] = ("clock", new.source(flop.pins[clock]))
    return plan, flops, changed, added


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--routed", required=True, help="routed netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="ECO plan to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--rounds", type=int, default=20, help="rounds of planning and solving at most")
    parser.add_argument("--cone-limit", type=int, default=300, help="gates of a claim that the solver takes")
    parser.add_argument("--timeout-ms", type=int, default=500, help="solver time for one claim")
    parser.add_argument("--bias", nargs="*", default=[],
                        help="NAME=VALUE[,NAME=VALUE...]: buses that take these values together in half the patterns")
    args = parser.parse_args(argv)

    try:
        set_bias(args.bias)
        cells = read_liberty(args.liberty)
        old = Design(read_verilog(args.old), cells, "old")
        new = Design(read_verilog(args.new), cells, "new")
        routed = Design(read_verilog(args.routed), cells, "routed")

        designs = {"old": old, "new": new, "routed": routed}

        # Each round plans without the claims that the solver has refuted so far, until it refutes none.
        refuted = set()
        proved = set()
        rounds = []
        for _ in range(args.rounds):
            plan, flops, changed, added = make_plan(old, new, routed, refuted, proved)
            wrong, right, checked = refute(designs, plan.oracle.claims, Path(args.plan).parent, args.cone_limit,
                                           args.timeout_ms)
            rounds.append((len(plan.oracle.claims), checked, len(wrong)))
            print(f"round {len(rounds)}: {len(plan.oracle.claims)} claims, {checked} checked, {len(wrong)} refuted, "
                  f"{len(right - proved)} newly proved", file=sys.stderr, flush=True)
            if not wrong and right <= proved:
                break
            refuted |= wrong
            proved |= right
        else:
            raise NetlistError(f"the solver still refutes claims after {args.rounds} rounds")
        new_ends = new.endpoints()
        layout_only = layout_only_ends(old, routed)
        if set(layout_only) & set(changed):
            raise NetlistError(f"changed ends that the layout also changed: {sorted(set(layout_only) & set(changed))[:5]}")
        differ = [end for end in verify_routed(plan, flops, new_ends) if end not in layout_only]
        if differ:
            raise NetlistError(f"the edited routed netlist simulates unlike the new synthesis at {len(differ)} "
                               f"ends, such as {differ[:3]}")
        write_plan(args.plan, plan, flops, changed, added)

        # summary
        with open(args.report, "w") as out:
            out.write(f"ends compared: {len(new_ends)}\n")
            out.write(f"ends whose function changed: {len(changed)}\n")
            out.write(f"ends of new registers: {len(added)}\n")
            for end in added:
                out.write(f"  added {end[0]}/{end[1]}\n")
            for number, (claims, checked, wrong) in enumerate(rounds, 1):
                out.write(f"round {number}: {claims} nets equal on {PATTERNS} patterns though unlike in structure, "
                          f"{checked} small enough for the solver, {wrong} shown unequal\n")
            out.write("a net is taken from the released logic only if equal in structure or proved by the solver; "
                      "ends that the solver did not take or decide are taken as unchanged, which rests on the "
                      "equivalence check of the finished netlist\n")
            out.write(f"old gates met on both sides: {len(plan.counterpart)}, changed in place: "
                      f"{len(plan.modified)}\n")
            out.write(f"gates copied: {len(plan.cells)}\n")
            counts = defaultdict(int)
            for cell, _ in plan.cells.values():
                counts[cell] += 1
            for cell, count in sorted(counts.items()):
                out.write(f"  {cell}: {count}\n")
            out.write(f"registers added: {len(flops)}\n")
            out.write(f"old nets found in the routed netlist by function, their gate rebuilt by repair: "
                      f"{len(plan.found_by_signature)}\n")
            out.write(f"nets of the routed netlist reused: {len(plan.reused)}\n")
            out.write(f"pins rewired: {len(plan.rewires)}\n")
            for (instance, pin), reference in sorted(plan.rewires.items()):
                out.write(f"  {instance}/{pin} <- {' '.join(reference[:2])}\n")
            out.write(f"edited routed netlist against the new synthesis: {PATTERNS} random patterns alike at "
                      f"every end but the {len(layout_only)} that the layout changed\n")
            for end in layout_only:
                out.write(f"  layout only {end[0]}/{end[1]}\n")
            for end in changed:
                out.write(f"  changed {end[0]}/{end[1]}\n")
    except (NetlistError, OSError) as error:
        print(f"find_changes: {error}", file=sys.stderr)
        return 1
    print(open(args.report).read().split("pins rewired")[0], end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
