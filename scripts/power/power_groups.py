#!/usr/bin/env python3
"""Power of one run by group of instances (clock tree, clock gates, flops, spares and the rest), for two
layouts side by side, from the power step's instance tables."""

import argparse
import csv
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ORDER = ("clock tree", "clock gates", "flops", "other logic", "macros", "fill and decap",
         "spare clock gates", "spare flops", "spare logic", "spare ties")


class TableError(Exception):
    pass


def group(name, cell):
    if name.startswith("spare_"):
        if "slgcp" in cell:
            return "spare clock gates"
        if "dfrb" in cell:
            return "spare flops"
        if "_tie" in cell:
            return "spare ties"
        return "spare logic"
    if name.startswith(("clkbuf", "clkload", "capture_clock")):
        return "clock tree"
    if "slgcp" in cell:
        return "clock gates"
    if "dfrb" in cell:
        return "flops"
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith(("sg13g2_decap", "sg13g2_fill", "sg13g2_antenna")):
        return "fill and decap"
    return "other logic"


def read_table(path):
    groups = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != COLUMNS:
            raise TableError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(row)} fields")
            try:
                internal, switching, leakage = (float(value) for value in row[2:5])
            except ValueError:
                raise TableError(f"{path}:{number}: not a number") from None
            figures = groups.setdefault(group(row[0], row[1]), [0, 0.0, 0.0, 0.0])
            figures[0] += 1
            figures[1] += internal
            figures[2] += switching
            figures[3] += leakage
    if not groups:
        raise TableError(f"{path}: no instance")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="instance table of the first layout")
    parser.add_argument("--after", required=True, help="instance table of the second layout")
    args = parser.parse_args()
    try:
        before = read_table(args.before)
        after = read_table(args.after)
    except (OSError, TableError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    print("group\tcells_before\tcells_after\tmw_before\tmw_after\tchange_mw\tinternal_after\tswitching_after\tleakage_after")
    totals = [0.0, 0.0]
    for name in ORDER:
        old = before.get(name, [0, 0.0, 0.0, 0.0])
        new = after.get(name, [0, 0.0, 0.0, 0.0])
        old_mw = 1e3 * sum(old[1:])
        new_mw = 1e3 * sum(new[1:])
        totals[0] += old_mw
        totals[1] += new_mw
        print(f"{name}\t{old[0]}\t{new[0]}\t{old_mw:.3f}\t{new_mw:.3f}\t{new_mw - old_mw:+.3f}\t"
              f"{1e3 * new[1]:.3f}\t{1e3 * new[2]:.3f}\t{1e3 * new[3]:.4f}")
    print(f"total\t\t\t{totals[0]:.3f}\t{totals[1]:.3f}\t{totals[1] - totals[0]:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
