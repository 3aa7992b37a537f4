"""The patch's tap table: each existing net whose pins release 2.2 changes, its pin count and the worst
slack through it in release 2.1 and 2.2, functional mode."""

import argparse
import sys

COLUMNS = [("slow", 0, "setup_slow"), ("slow", 1, "hold_slow"), ("fast", 1, "hold_fast")]


def taps(path):
    found = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: not net, pins, setup and hold")
            name, pins, setup, hold = fields
            found[name] = (pins, setup, hold)
    if not found:
        raise ValueError(f"no net in {path}")
    return found


def change(before, after):
    if "-" in (before, after):
        return "-"
    return f"{(float(after) - float(before)) * 1000:+.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the eco2_ and base_ tap tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        tables = {(stage, corner): taps(f"{args.reports}/{stage}_func_{corner}_taps.tsv")
                  for stage in ("base", "eco2") for corner in ("slow", "fast")}
    except (OSError, ValueError) as error:
        sys.exit(f"eco2 taps: {error}")
    names = list(tables[("eco2", "slow")])
    for key, table in tables.items():
        if list(table) != names:
            sys.exit(f"eco2 taps: the {key[0]} {key[1]} table names other nets")
    missing = [name for name in names if tables[("base", "slow")][name][0] == "-"]
    if missing:
        sys.exit(f"eco2 taps: nets not in release 2.1: {' '.join(missing)}")

    header = ["net", "pins_2_1", "pins_2_2"]
    for _, _, label in COLUMNS:
        header += [f"{label}_2_1", f"{label}_2_2", f"{label}_change_ps"]
    rows = []
    for name in names:
        row = [name.replace("\\", ""), tables[("base", "slow")][name][0], tables[("eco2", "slow")][name][0]]
        for corner, side, _ in COLUMNS:
            before = tables[("base", corner)][name][1 + side]
            after = tables[("eco2", corner)][name][1 + side]
            row += [before, after, change(before, after)]
        rows.append(row)
    with open(args.out, "w") as out:
        out.write("worst slack through each net whose pins the patch changes (ns, functional mode; - no path)\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"eco2 taps: {len(rows)} nets in {args.out}")


if __name__ == "__main__":
    main()
