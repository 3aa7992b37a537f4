"""Release 2.2's timing against release 2.1's, mode by mode and corner by corner, and end by end."""

import argparse
import re
import sys

LINE = re.compile(r"^(\w+)\s+(setup|hold)\s+(\w+)\s+worst\s+(-?[\d.]+) ns\s+total\s+(-?[\d.]+) ns\s+failing ends (\d+)")


def summary(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = LINE.match(line)
            if match:
                mode, check, corner, worst, total, failing = match.groups()
                found[(mode, check, corner)] = (float(worst), float(total), int(failing))
    if not found:
        raise ValueError(f"no timing line in {path}")
    return found


def release_summary(path):
    """Release 2.1's own ECO-stage figures: functional mode, both corners in one session."""
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^(setup|hold)\s+(\w+)\s+worst\s+(-?[\d.]+) ns", line)
            if match:
                found[("func", match.group(1), match.group(2))] = float(match.group(3))
    if not found:
        raise ValueError(f"no timing line in {path}")
    return found


def slacks(path):
    found = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: not side, slack and end")
            found[(fields[0], fields[2])] = float(fields[1])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the eco2_ and base_ timing reports")
    parser.add_argument("--release", required=True, help="release 2.1's eco_timing.rpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved", type=float, default=0.001, help="an end counts as moved above this (ns)")
    args = parser.parse_args()

    rows = []
    misses = []
    moved_lines = []
    try:
        release = release_summary(args.release)
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                new = summary(f"{args.reports}/eco2_{mode}_{corner}_timing.rpt")
                old = summary(f"{args.reports}/base_{mode}_{corner}_timing.rpt")
                for check in ("setup", "hold"):
                    key = (mode, check, corner)
                    worst, total, failing = new[key]
                    rows.append([mode, corner, check, f"{worst:+.3f}", f"{old[key][0]:+.3f}",
                                 f"{release[key]:+.3f}" if key in release else "-", str(failing)])
                    if failing:
                        misses.append(f"{mode} {check} {corner}: {failing} ends fail, worst {worst:+.3f} ns")
                after = slacks(f"{args.reports}/eco2_{mode}_slacks_{corner}.tsv")
                before = slacks(f"{args.reports}/base_{mode}_slacks_{corner}.tsv")
                gone = sorted(set(before) - set(after))
                added = sorted(set(after) - set(before))
                moved = sorted(((after[end] - before[end], end) for end in set(after) & set(before)
                                if abs(after[end] - before[end]) > args.moved), key=lambda item: item[0])
                moved_lines.append(f"{mode} {corner}: {len(moved)} ends moved by more than {args.moved * 1000:.0f} ps, "
                                   f"{len(added)} new ends, {len(gone)} ends gone")
                for delta, (side, end) in moved[:5]:
                    moved_lines.append(f"    {side} {end}: {before[(side, end)]:+.3f} -> {after[(side, end)]:+.3f} ns "
                                       f"({delta * 1000:+.1f} ps)")
                for side, end in added[:5]:
                    moved_lines.append(f"    new {side} {end}: {after[(side, end)]:+.3f} ns")
    except (OSError, ValueError) as error:
        sys.exit(f"eco2 timing: {error}")

    with open(args.out, "w") as out:
        out.write("worst slack in ns: release 2.2, release 2.1 timed the same way (one corner a session), and release\n"
                  "2.1's own ECO stage (both corners in one session, functional mode only)\n")
        out.write("\t".join(["mode", "corner", "check", "release_2_2", "release_2_1", "release_2_1_flow", "failing"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
        out.write("ends against release 2.1 timed the same way\n")
        for line in moved_lines:
            out.write(line + "\n")
        for miss in misses:
            out.write(f"miss: {miss}\n")
    with open(args.out) as out:
        print(out.read(), end="")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
