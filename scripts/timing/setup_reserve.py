#!/usr/bin/env python3
"""Setup reserve: every max-delay end of a sign-off run (setup, output setup, recovery), in every mode
and corner that the run timed, keeps at least the reserve of slack.

Release 2.1 keeps 0.3 ns of setup slack at every end at sign-off as the reserve that a later change in
metal only spends (specification, section "Release 2.1: spare cells and a metal-programmable
version"). The slack rows are those of sign-off's sta.tsv files: slack, max, check, ..., slack, end,
start. A run folder without them, or a row that cannot be read, fails.
"""

import argparse
import sys
from pathlib import Path

from end_classes import end_class


class ReserveError(Exception):
    pass


def read_rows(path):
    """(check, slack, end) of each max row of one sta.tsv."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
            continue
        if len(fields) < 6:
            raise ReserveError(f"{path}:{number}: unparsed slack row")
        try:
            slack = float(fields[4])
        except ValueError as error:
            raise ReserveError(f"{path}:{number}: unparsed slack '{fields[4]}'") from error
        rows.append((fields[2], slack, fields[5]))
    return rows


def class_lines(rows, reserve, classes):
    """The lowest classes of ends: ends, worst slack and what is left of the reserve."""
    worst = {}
    for _, slack, end in rows:
        name = end_class(end)
        count, lowest = worst.get(name, (0, slack))
        worst[name] = (count + 1, min(lowest, slack))
    ranked = sorted(worst.items(), key=lambda item: item[1][1])[:classes]
    return [f"    class {lowest:+.3f} ns  left of the reserve {lowest - reserve:+.3f} ns  {count:5d} ends  {name}"
            for name, (count, lowest) in ranked]


def check(timing_dir, reserve, modes, count, classes=0):
    lines = []
    failures = 0
    tables = sorted(Path(timing_dir).glob("*/*/sta.tsv"))
    found_modes = {table.parent.parent.name for table in tables}
    missing = [mode for mode in modes if mode not in found_modes]
    if missing:
        raise ReserveError(f"{timing_dir}: no timing of mode {', '.join(missing)}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        rows = read_rows(table)
        if not rows:
            raise ReserveError(f"{table}: no max slack rows")
        short = sorted((slack, check_name, end) for check_name, slack, end in rows if slack < reserve)
        worst = min(rows, key=lambda row: row[1])
        lines.append(f"{mode} {corner}: {len(rows)} ends, worst {worst[1]:+.3f} ns ({worst[0]}, {worst[2]}), "
                     f"{len(short)} under the reserve of {reserve:.3f} ns")
        for slack, check_name, end in short[:count]:
            lines.append(f"    {slack:+.3f} ns  {check_name}  {end}")
        if classes:
            lines.extend(class_lines(rows, reserve, classes))
        failures += len(short)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run (MODE/CORNER/sta.tsv)")
    parser.add_argument("--reserve", type=float, required=True, help="slack every max end keeps, ns")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes that must be there")
    parser.add_argument("--count", type=int, default=10, help="ends listed under the reserve, per table")
    parser.add_argument("--classes", type=int, default=0, help="end classes listed with their worst slack, per table")
    arguments = parser.parse_args()
    try:
        lines, failures = check(arguments.timing, arguments.reserve, arguments.modes, arguments.count,
                                arguments.classes)
    except (ReserveError, OSError) as error:
        print(f"setup reserve: {error}")
        print("setup reserve: FAIL")
        return 1
    print("\n".join(lines))
    print(f"setup reserve: {'PASS' if not failures else f'FAIL ({failures} ends under the reserve)'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
