"""The routed wiring of release 2.2's changed nets put into the patched DEF, every other line kept."""

import argparse
import re
import sys

import wires


def connections(text):
    """The (instance, pin) pairs of a net statement, from its head before the first +."""
    head = text.split(" + ", 1)[0] if " + " in text else text
    head = head.split("\n      +", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def join_branch(text, branch_text):
    """A net's statement with a branch's wiring added to its own."""
    head = text.rstrip()
    if not head.endswith(";") or "+ ROUTED " not in head:
        raise ValueError(f"net {text.split()[1]} has no wiring for a branch to join")
    if "+ ROUTED " not in branch_text:
        raise ValueError(f"branch {branch_text.split()[1]} has no wiring")
    return head[:-1].rstrip() + "\n      NEW " + branch_text.split("+ ROUTED ", 1)[1]


def with_head(patched_text, routed_text):
    """The routed statement's wiring under the patched statement's head, whose pins keep their order. A net
    that the router left unwired, such as a tie's net with its driver alone, loses its old wiring."""
    marker = "\n      + ROUTED"
    wiring = routed_text[routed_text.index(marker):] if marker in routed_text else " ;\n"
    if marker in patched_text:
        head = patched_text[:patched_text.index(marker)]
    else:
        head = patched_text.rstrip()
        if not head.endswith(";"):
            raise ValueError(f"net statement without its end: {head[:60]}")
        head = head[:-1].rstrip()
    return head + wiring


def splice(patched_lines, routed_lines, changed, branches=None):
    """The patched DEF's lines with each changed net's statement taken from the routed DEF. A net with a
    branch (branches: net to branch net) keeps its wiring and takes the branch's."""
    branches = branches or {}
    patched_span = wires.sections(patched_lines)["NETS"]
    routed_span = wires.sections(routed_lines)["NETS"]
    patched = wires.statements(patched_lines, *patched_span)
    routed = dict(wires.statements(routed_lines, *routed_span))

    names = {name for name, _ in patched}
    missing = [name for name in changed if name not in names]
    if missing:
        raise ValueError(f"changed nets not in the patched DEF: {' '.join(missing)}")
    unrouted = [name for name in changed if name not in routed]
    if unrouted:
        raise ValueError(f"changed nets not among the routed DEF's nets: {' '.join(unrouted)}")
    # Every held net is special wiring in the router's DEF, and among its nets only by its pins; one with
    # wires of its own there was routed too.
    loose = sorted(name for name, text in routed.items()
                   if name not in changed and name not in branches.values() and wires.routing(text))
    if loose:
        raise ValueError(f"{len(loose)} nets routed that the patch does not change, such as {loose[0]}")

    body = []
    for name, text in patched:
        if name in branches:
            branch = routed.get(branches[name])
            if branch is None:
                raise ValueError(f"branch {branches[name]} of net {name} is not among the routed DEF's nets")
            pins = connections(routed[name]) + [pin for pin in connections(branch) if pin[0] != "PIN"]
            if sorted(pins) != connections(text):
                raise ValueError(f"net {name} and its branch have other pins in the routed DEF than in the patched one")
            body.append(join_branch(text, branch))
        elif name in changed:
            if connections(routed[name]) != connections(text):
                raise ValueError(f"net {name} has other pins in the routed DEF than in the patched one")
            body.append(with_head(text, routed[name]))
        else:
            body.append(text)
    start, end = patched_span
    return patched_lines[:start + 1] + body + patched_lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--branches", help="nets that keep their wiring and their branch nets, one pair a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patched) as file:
        patched_lines = file.readlines()
    with open(args.routed) as file:
        routed_lines = file.readlines()
    with open(args.changed) as file:
        changed = [line.strip() for line in file if line.strip()]
    branches = {}
    if args.branches:
        with open(args.branches) as file:
            branches = dict(line.split() for line in file if line.strip())
    try:
        lines = splice(patched_lines, routed_lines, changed, branches)
    except ValueError as error:
        sys.exit(f"eco2 splice: {error}")
    with open(args.out, "w") as file:
        file.writelines(lines)
    print(f"eco2 splice: {len(changed)} nets from {args.routed} into {args.out}, {len(branches)} of them by a branch")


if __name__ == "__main__":
    main()
