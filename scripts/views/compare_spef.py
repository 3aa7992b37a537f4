#!/usr/bin/env python3
"""Compares the total capacitance of every net in a hand-off SPEF with a reference SPEF of the same layout."""

import argparse
import statistics
import sys


class ParseError(Exception):
    pass


def net_capacitances(path):
    """Total capacitance of each net in pF, the capacitance unit applied, by the net's full name."""
    names = {}
    capacitances = {}
    unit = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2] != "PF":
                    raise ParseError(f"{path}: capacitance unit '{line.strip()}' not understood")
                unit = float(words[1])
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif words[0] == "*D_NET":
                if unit is None:
                    raise ParseError(f"{path}: a net comes before the capacitance unit")
                if len(words) != 3:
                    raise ParseError(f"{path}: net line '{line.strip()}' not understood")
                name = names.get(words[1], words[1])
                if name in capacitances:
                    raise ParseError(f"{path}: net {name} is given twice")
                capacitances[name] = float(words[2]) * unit
                section = "*D_NET"
            elif words[0] == "*R_NET":
                raise ParseError(f"{path}: reduced nets are not compared")
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                if len(words) != 2:
                    raise ParseError(f"{path}: name map line '{line.strip()}' not understood")
                names[words[0]] = words[1]
    if not capacitances:
        raise ParseError(f"{path}: no nets")
    return capacitances


def compare(spef, reference, tolerance):
    ours = net_capacitances(spef)
    theirs = net_capacitances(reference)
    faults = []
    for name in sorted(set(theirs) - set(ours)):
        faults.append(f"net {name} of the reference is missing")
    for name in sorted(set(ours) - set(theirs)):
        faults.append(f"net {name} is not in the reference")
    common = sorted(set(ours) & set(theirs))
    if not common:
        return faults, "no net in common"
    total = sum(ours[name] for name in common)
    reference_total = sum(theirs[name] for name in common)
    ratios = [ours[name] / theirs[name] for name in common if theirs[name] > 0]
    for name in common:
        if abs(ours[name] - theirs[name]) > tolerance * max(theirs[name], 1e-6):
            faults.append(f"net {name}: {ours[name] * 1000:.4f} fF against {theirs[name] * 1000:.4f} fF")
    summary = (f"{len(common)} nets, total {total:.4f} pF against {reference_total:.4f} pF "
               f"(ratio {total / reference_total:.5f}), per-net ratio median {statistics.median(ratios):.4f}, "
               f"range {min(ratios):.4f} to {max(ratios):.4f}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--reference", required=True, help="SPEF of the same layout and corner to compare with")
    parser.add_argument("--tolerance", type=float, default=1e-6, help="largest relative difference of a net")
    parser.add_argument("--show", type=int, default=10, help="differing nets listed")
    args = parser.parse_args()
    try:
        faults, summary = compare(args.spef, args.reference, args.tolerance)
    except (OSError, ParseError, ValueError, ZeroDivisionError, statistics.StatisticsError) as error:
        print(f"SPEF comparison: cannot run: {error}")
        return 2
    for fault in faults[:args.show]:
        print(fault)
    if faults:
        print(f"SPEF comparison: FAIL, {len(faults)} nets differ; {summary}")
        return 1
    print(f"SPEF comparison: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
